Run 7: blockages under the supply stacks, the ECO in the router's session, and sign-off
======================================================================================

Run 7 is run 6's RTL and outline (158.6 x 317.2 um) through the whole flow from synthesis on
a new build machine, with the flow of commit ba89858, and then ``make signoff
SIGNOFF_ARGS="-j 12 --record"``. It carries five changes that run 6's results called for:

* hard placement blockages 0.8 um wide under the 18 columns of supply via stacks
  (``flow/stack_blockages.tcl``, after pdngen), with the 272 tap cells under them moved a few
  sites to the left;
* tree leaf clusters of at most 16 sinks within 30 um (the tree builder's 20 within 50 um
  before), for the 2 clock pins at 62.9 ps of slew at TT;
* slew repair to 75% of the Liberty limit of 320 ps (80% before), for run 6's pin at 337.6 ps;
* a hold margin of 35 ps before routing (15 ps before), the 15 ps plus run 6's 20 ps loss from
  global to detailed routing;
* the timing ECO as the router's ``POST_DETAIL_ROUTE_TCL``, in the router's own session, with
  the scan restitch's net-name fix of commit 4350425 in the tree stage.

Every stage ran on 8 threads. The second tree pass followed a fix in the tree's delay-cell
pass: with the wider hold margin an output port (``axi_wdata[322]``) came among its endpoints
and stopped it (``[ERROR STA-0511] find_timing_paths command failed``); ports are now counted
as left.

Stages
------

============================= ========== ================ ========================================
Stage                         Time       Peak memory      Result
============================= ========== ================ ========================================
Synthesis (Yosys)             3.4 min    0.8 GB           103,383 cells, 26,780 um2
Floorplan, taps, grid         1.2 min    1.1 GB           18 blockages, 272 taps moved
Global placement              5.9 min    2.1 GB
Resize and detailed placement 1.9 min    1.3 GB           setup +2.9 ps, hold -9.4 ps (ideal clock)
Clock tree and repair         13.5 min   2.5 GB           setup +16.5 ps, hold -31.4 ps
Global route and repair       43.2 min   4.1 GB           no overflow
Detailed route                48.2 min   41.6 GB          0 violations after iteration 4
ECO (extraction, edits)       11 min                      37 cells changed
ECO's detailed route          29.2 min   45.3 GB          0 violations after iteration 2
Route stage in all            93.1 min   46.3 GB
Fill, final report, GDS       6 min      4.2 GB
============================= ========== ================ ========================================

Times and peaks are the ``Elapsed time`` and ``Peak memory`` lines of each stage's log, and
the router's own ``DRT-0267`` lines for its two calls.

Placement and tree
------------------

The blockages cost little at placement: setup +2.9 ps and hold -9.4 ps with the ideal clock
(``make timing``), against +5.9 and -9.7 ps in run 6. The placement gate passed. Tree repair
at the 35 ps margin found 25,173 hold endpoints, and its own delay-cell pass put 1,753 HB4
cells on 1,633 of them, leaving 249 for want of setup slack. After repair setup was +16.5 ps
and hold -31.4 ps at the worst endpoint (``u_issue.issue_data_q``, ``issue_strobe_q``).

Global route
------------

No overflow. Usage of each layer's adjusted capacity: M2 58.0%, M3 63.0%, M4 39.9%, M5 53.2%,
M6 7.0%, M7 17.8%; 1,401,266 um of wire on 130,633 nets. Repair put 501 buffers on 199 nets
for slew and 674 hold buffers on 1,577 hold endpoints, and stopped short of the margin
(``[WARNING RSZ-0064] Unable to repair all hold checks within margin``). The repair took 31
of the stage's 43 minutes.

Detailed route
--------------

The router converged for the first time. Iterations 0 to 4 left 30,828, 2,577, 1,148, 5 and
0 violations (run 6: 38,867, 3,434, 2,235, 93, 52 and 50 after iteration 5)::

  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:57:35, elapsed time = 00:48:12, memory = 37801.89 (MB), peak = 41625.67 (MB)

The 50 violations of runs 5 and 6 beside the stacks' pads are gone with the cells under the
columns, so the router never reached the stubborn-tile iterations that outgrew the machine in
run 5. The router's memory is mostly the routed design itself: 4.0 GB before iteration 0,
37.4 GB by its end, and between 38.3 and 40.2 GB through iteration 3, when only 1,148
violations kept workers busy. The 8 threads' workers add about 4 GB to that. No 4-thread run
was made to compare.

ECO
---

The ECO read the routed wires, extracted, for both corners::

  Routed database:
  worst slack max -0.7
  worst slack min -17.2
  0 violations left by the router; 0 signal nets in them to route again
  15 endpoints within the hold margin of 8 ps, 2 within the setup margin of 8 ps
  57 flip-flop clock pins over 70 ps of slew at SS
    u_issue.u_park_queue.g_entry\[4\].data\[79\]$_DFF_P_/CLK 189.9 ps
  0 nets with a data pin over 300 ps of slew at SS

It upsized 19 tree buffers to BUFx16f, put 15 delay cells on the hold misses and resized 3
cells for setup; 37 cells changed, 81 nets lost their wires, and legalization moved no other
cell. The router, called again in the same session, did not keep the routing: it ran pin
access and track assignment on the whole design again and rerouted it, from 1,694 violations
to 14 and to 0 in 29 minutes, at a peak of 45.3 GB, 2 GB under the machine's memory. Of the
nets that the ECO did not touch, 87 kept their wires and 134,649 were routed anew::

  0 violations left by the ECO's router (report 5_2_eco_drc.rpt)
  Untouched nets: 87 with their wires as before, 134649 changed by the router
  After the ECO (parasitics of the routed database before it):
  worst slack max 8.1
  worst slack min 6.2

A trial of the same script on the platform's gcd design had shown the same before the run:
the router starts every call from the global routes of all nets. The ECO's route is thus a
second whole detailed route, with its timing read only by sign-off on new parasitics.

Why hold falls after detailed routing
-------------------------------------

``make hold-paths`` reports the same path on the global-route estimate and on the extracted
routing, at FF. For the worst endpoint, ``u_issue.issue_data_q[285]`` from park-queue entry
3:

=========================================== ============ ===============
At FF                                       Global route Detailed route
=========================================== ============ ===============
Launch clock at ``g_entry[3].data[285]``    248.6 ps     230.9 ps
Data path                                   111.6 ps     109.2 ps
Capture clock at ``issue_data_q[285]``      358.1 ps     349.7 ps
Of it, ``wire24627`` and ``clkbuf_leaf_32`` 128.7 ps     136.1 ps
Hold slack                                  -3.4 ps      -17.2 ps
=========================================== ============ ===============

The extracted tree is faster than its estimate on its short nets and slower on its one long
net. The launch clock passes ten tree stages with short nets and arrives 17.7 ps earlier. The
capture clock of the issue unit's output registers passes a long-wire buffer that the tree
builder added on ``issue_clk`` (``wire24627``) and a leaf buffer that drives a long net, and
arrives only 8.4 ps earlier, because those two stages are 7.4 ps slower. The skew between the
two trees thus grows by 9 ps, and the path loses 13.8 ps. The endpoint was already at -3.4 ps
at global route, where repair left it for want of setup slack (it is one of the two setup
endpoints at -0.7 ps). The cause to fix is the long leaf of ``issue_clk``, which puts the
output registers' clock behind a long wire. The same long leaves explain the 57 clock pins
over 70 ps at SS on the park-queue's ``data[79]`` and ``data[8]`` flops.

Sign-off
--------

The first ``make signoff`` on run 7 failed lvs on its fill: 4,488 n-wells reached no tap,
at x = 78.516 um and the like, in the short row segments between the two straps of each pair,
because fill had left the blockage columns empty and cut every row's well there. Fill now
lifts the blockages first (``flow/fill_blockages.tcl``, commit fd2fbc9), and the routed
database was filled again, with nothing else rerun. The second sign-off on it reads::

  SIGNOFF OPEN moquegua_mct (not signed off): 25 passed; open: slack, clocks, electrical

Routing, drc, lvs, equiv, rtl, structure, gatesim, ir (2.36% VDD, 2.52% VSS), power
(121.8 mW) and the goals pass, so the restitch fix of commit 4350425 mends equiv, rtl,
structure, gatesim and the scan shift as intended. What stays open:

=============== ============================================================================
Check           Run 7
=============== ============================================================================
slack           setup +7.9 ps at SS; hold -21.0 ps at FF on 39 endpoints (``u_issue.input_q``
                to park-queue entry data) and -0.1 ps at TT on 1
clocks          51 flop clock pins over 60 ps at TT (worst 249.1 ps, park-queue data flops);
                port skew 83.6 ps at SS against 55.5 ps
electrical      8 to 12 tree-buffer inputs over 0.32 ns (worst 0.3478 ns at FF)
bus report      every segment meets setup; 16 rows miss the plan
=============== ============================================================================

The hold misses of the sign-off are not those that the ECO mended: its whole-design reroute
gave every net new wires after the ECO had read the old ones. The clock-pin slews are worse
than run 6's (2 pins at 62.9 ps), so the 16-sink, 30 um clusters did not help, and the ECO's
upsizing of 19 leaf buffers to BUFx16f loaded their parent nets, which is where the
electrical misses lie. The next run should go back to the tree builder's default clusters,
fix the long leaves of ``issue_clk`` and the park queue at the tree, and leave the ECO's
clock upsizing out. The excerpt is ``007_signoff_excerpt.txt``.

What was not run
----------------

The wider hold margin and the tree settings were not judged at placement or global route
before the route started, beyond the figures above. No 4-thread route was run. The bus
report's placement constraints were not in this run.
