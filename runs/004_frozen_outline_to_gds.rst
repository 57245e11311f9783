Run 4: the frozen outline through the clock tree and routing
=============================================================

The RTL of commit 3256ff3, unchanged since, was synthesized at 48 slots and taken through
every stage of the flow on 8 threads. Its synthesis gave the same netlist as run 3 (103,257
cells, 26,744 um2 with the macros' Liberty area). By footprint the cells take 13,811 um2 and
the macros 13,202 um2, so a core of 48,287 um2 holds them at 55.9%, and the outline was frozen
at a die of 158.5 x 317.0 um. A first floorplan at 157.6 x 315.2 um had been sized from the
Liberty area and read 56.6% at the floorplan check, so it was stopped and replaced.

Placement
---------

Placement took 27 minutes and passed its gate and the floorplan and scan target check
(55.9% at the start, 59.5% placed, 16 chains of 1,249 or 1,250 flops). In the functional
constraints the placed design meets setup by 22.3 ps at SS on an ideal clock. The flow's own
constraints read -49.2 ps, all of it on ``scan_enable``, which the flow leaves free so that
the chains get hold repair and which it therefore times at the functional period. From the
tree on, its setup is left to the shift mode.

A global route of a placement on the first outline, before the tree, had no overflow (29.8%
of the M2 to M7 resources used, M6 at 4%).

Clock tree
----------

The first tree stage repaired hold with BUFx2 alone and stalled::

  [INFO RSZ-0046] Found 12605 endpoints with hold violations.
      final |       0 |   15033 |            0 |    +3.7% | -44.451 | -32075.186 | u_issue.slot_map_q[735]$_DFFE_PP_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The misses came from the gated branches. The request input register's branch arrives 11 ps
after the mean of all flops at FF, and with 5% derates, late capture against early
launch and no common path to credit, an input or a scan path into it needs about 60 ps.
BUFx2 gives about 10 ps a cell at FF. From iteration 6,000 on, 6,300 more buffers gained
0.4 ns of TNS. The second tree stage freed the HB delay cells (about 30 ps at FF for HB4),
which the platform bars with every xp cell, and gave each endpoint that repair left within
the margin HB4 cells on its own pin:

=================================== ==================== ====================
Figure                              BUFx2 only           HB cells free
=================================== ==================== ====================
Hold buffers from repair            15,033               12,406
Delay cells on left endpoints       none                 541
Worst hold slack against 15 ps      -44.5 ps             -0.6 ps
Worst setup slack                   +0.3 ps              +0.6 ps
Cells after the tree                121,107              119,021
=================================== ==================== ====================

Tree figures on ``4_cts.odb`` from ``make report-clock`` (placement parasitics, M5 clock wire
estimate) are the same for both tree stages, since repair does not touch the tree:

====== ========================= ========= ========= ========= =========
Corner Sinks                     Min (ps)  Mean (ps) Max (ps)  Skew (ps)
====== ========================= ========= ========= ========= =========
SS     19,991 flops              330.7     381.3     422.4     91.7
SS     18 ``fakeram_256x64``     388.3     402.6     423.7     35.4
SS     4 ``fakeregfile_128x64``  412.0     414.7     417.4     5.4
FF     19,991 flops              198.9     230.3     262.3     63.4
FF     18 ``fakeram_256x64``     232.7     244.9     262.6     29.8
====== ========================= ========= ========= ========= =========

The port registers of the south and west edges lie within 30 ps of the mean at both corners.
The north edge does not: the R input register (``u_axi_master.read_data_q``), behind its own
clock gate, arrives up to 50.6 ps early at SS and 31.4 ps at FF. That is inside 5% of the
period (55.5 ps) and outside 30 ps, the two bounds of sign-off's ASAP7 window.

Global route
------------

Global routing found no overflow (31.2% of the resources used, M6 at 3.5%), and repair on
its parasitics took setup from -18.4 ps to +1.4 ps.

Detailed route
--------------

Detailed routing on 8 threads did not converge in the time it had. Iteration 0 took 50
minutes and 39 GB and left 68,214 violations, iteration 1 took 64 minutes and left 21,227,
and iteration 2 had brought them only to about 20,400 at 70% after 26 minutes, when the run
was stopped. Most of what is left are shorts on M3, the busiest layer at global route (53%
of its resources, against 3.5% on M6 and 18% on M7)::

  [INFO DRT-0199]   Number of violations = 21227.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6     M7
  Metal Spacing      135    109      0   1514      0     19      0     15      0      0      0
  Short                0    272      8  14493      1     11      0      1      0      0      1
  eolKeepOut           0   2451      0    304      0    134      0     18      0      0      0

The stopped run wrote no marker file, so where the shorts lie was not read from it. Global
routing put 53% of M3's resources to use while M6 and M7 stayed nearly empty under the
platform's flat 0.25 layer adjustment, which points at vertical demand that belongs on the
upper layers. The next route should take less of M3, set in global routing and judged there
before detailed routing starts.

The guides of the global route (``route.guide``) show where the demand lies. Summed over
10 um tiles as a share of each layer's tracks, M3 carries 45% to 78% across both logic bands
and up to 74% in the pin channels, and M2 reaches 60% to 89% in the south band and 99% in the
north band over the AXI queues, while M7 stays under 10% in both bands and M6 under 5%.
The crowding is local wiring in the dense bands rather than the bus corridors. The next
route needs the bands spread out further at placement and a global-route layer adjustment
that moves demand off M2 and M3, judged at global route before detailed routing starts.

So that the sign-off checks can run once on a routed design, the same global route was then
routed again with the router stopped early (``make route ROUTE_END_ITERATION=1``, which runs
iterations 0 and 1), leaving its violations in the layout.

The trial route ended with the same 21,227 violations as the full route's iteration 1, as
the fixed thread count makes it repeat. Filler cells, the final database and the GDS were
then written, and ``doc/images/layout.png`` was drawn from that database by ``make
picture``. A whole ``signoff run`` was started on it from the project's checkout and cut
short when the session ended; the part it had finished is below. Of the checks it had finished, lock, size, placement, design, grid, bench,
crossings, coverage, equiv, macros, parasitics, corners and power passed. Structure failed on 18 constant outputs and 25
unread inputs that are not yet listed with a reason, and lvs on 141 shorts (VDD to VSS among
them) that the unconverged route left. Slack failed by -20.1 ps of setup at SS on the
release pick and -5.2 ps of hold at FF into a return-buffer macro, electrical on 35 slew
misses and 14 unbuffered ``scan_out`` ports, and gatesim on three bench runs that fail from
random and all-ones starts, which points at ordering state that reset does not set. All of
these stand in ``signoff/pending``.

Full sign-off run
-----------------

The whole ``signoff run -j 6 --record`` was then run again on the same trial-routed database
and GDS, from a second checkout of commit 4bb0514 (the RTL and scripts that made run 4), and
finished in 90 minutes. Every check ran. That checkout had no locked limits beside it, so
lock was not compared there; it passes from the project's own checkout. The check lines and
their fail lines are in ``runs/004_signoff_excerpt.txt``, and the figures in
``runs/signoff.csv``. The run ended ``SIGNOFF FAIL``: 19 checks passed, drc and clocks failed,
and routing, lvs, slack, electrical, gatesim and structure stood open on their pending rows.

* rtl (6 items, both modes against the RTL), equiv, sdc, constrained, exceptions, crossings,
  corners, parasitics, grid, macros, placement, size, design, bench, coverage, mutants and
  goals passed.
* ir passed: static drop at SS on the workload's activity, fed from the 27 M9 pin shapes of
  each rail, 2.69% on VDD and 1.70% on VSS against 3%; power 123.4 mW.
* drc failed on M7.W.2, the 0.64 um maximum horizontal width of M7, with 2,255 markers in the
  103 windows it sampled: pdngen gave the stacks from the M2 rails and the macro pins up to the
  M9 straps 14 cut columns, so their M7 pads are 1.51 um wide. M4.S.2 (28), V4.S.1-2-3 (9)
  and M5.S.2 (2) lie where the trial route left violations.
* clocks failed on clock-pin slew at TT: 7 flop clock pins over 60 ps, worst 66.2 ps, on
  leaves of the AXI read queue's tail. Port skew passed, with the north-edge registers
  50.6 ps early after the tree, so sign-off reads its ASAP7 window as the larger bound
  (5% of the period, 55.5 ps); ``report-clock`` now applies that bound.
* routing failed 26 of its 30 items and lvs found 141 shorts, both from the unconverged route.
* slack: -20.1 ps setup at SS, -5.2 ps hold at FF (2 endpoints); electrical: 35 slew misses
  up to 0.348 ns and 14 ``scan_out`` ports without a buffer; gatesim: workload, collision and
  murphi_cases fail from all-ones and random starts on both netlists; structure: 18 constant
  outputs and 25 unread inputs not yet listed.

What followed from it: the park-queue reset fix (the gatesim failures, also seen in the RTL
bench from the same starts), ``[[allow]]`` entries with reasons for the structure items,
port buffers on ``scan_out``, a slew margin, and an ECO stage after detailed routing that
narrows the supply stacks' M7 pads, upsizes the tree buffers of slow clock pins and mends the
last hold and setup misses. Run 5 carries them.


The project's own checks on the same trial-routed database (``make report-utilization
report-vt report-clock bus-report four-state scan-shift``, OpenRCX parasitics for the
reports):

=========================== ======== ==============================================================
Check                       Result   Figures
=========================== ======== ==============================================================
``report-utilization``      pass     63.9% of the core with the macros, 50.2% of the core less the
                                     macros, 120,567 cells
``report-vt``               pass     SLVT 0.59% of the cells
``report-clock``            pass     flops 321.1 to 416.0 ps at SS (skew 94.9), 195.5 to 261.1 ps
                                     at FF; fakerams within 49.8 ps; port registers within 47.1 ps
                                     of the mean (north edge, SS), inside 55.5 ps
``bus-report``              fail     every segment meets setup (worst 151.6 ps, line ``rf`` to
                                     pins); 15 misses against the plan: 9 segment rows with lengths
                                     outside its ranges, 6 with a segment that has no M5-M7 wire
``four-state``              pass     9 control outputs known from the second reset edge on
``scan-shift``              pass     16 chains, 19,991 flops
=========================== ======== ==============================================================

The bus report's table is in ``runs/004_bus_report_excerpt.txt``. The scan shift read the
chain table that the flow had written last, run 5's, whose chain lengths and polarities equal
run 4's (the same 19,991 flops cut into the same counts).
