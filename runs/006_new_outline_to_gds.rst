Run 6: the re-derived outline, routed to GDS, and the full sign-off
===================================================================

Run 6 is run 5's synthesis (the frozen RTL with the park-queue fix, 103,383 cells) on the
outline derived again from it, 158.6 x 317.2 um (core 154.548 x 312.930 um, 55.93% starting
utilization), through the whole flow and ``make signoff``. The flow is that of run 5, with
two changes to the route: the router stops after iteration 5 (its last guide-tile
iteration), and the ECO stage destroys the wires of the nets in the router's remaining
violations and routes them again with its own edits, in a session of its own on 4 threads.
Every stage ran on 8 threads.

Run 6 ran twice. Its first pass reached the ECO's routing session and was lost with the build
machine. Its second pass is a clean rebuild from synthesis on commit 5ff20eb, on a new machine
with the same thread counts. It repeated every figure of the first pass that both reached: the
placement, tree, global-route and router figures below, and the ECO's own figures. The stage
times quoted are the first pass's. The second pass took 3 minutes to synthesize, 8 to place,
4 for the tree, 23 for global route and 57 for detailed route.

Before the run: the narrowed via stacks and the drop
----------------------------------------------------

Narrowing the stacks' via definitions from 14 to 5 cut columns raises their resistance. A
``signoff run --only ir -j 4`` on run 4's final database with the narrowed vias (the one
whose drc run is in run 5's record) read 2.72% on VDD and 1.72% on VSS at SS (limit 3%),
against 2.69% and 1.70% with pdngen's stacks::

  PASS  ir           2 of 2 items passed, 1120 s
    drop/VDD  2.7203 % (at most 3), 17.1 mV at clkload40 (67.878, 287.55)
    drop/VSS  1.7213 % (at most 3), 10.8 mV at hold27250 (90.909, 279.72)

Placement
---------

``make grt`` from the floorplan of 04e47bf (second pass: 5ff20eb, the same flow inputs up to the route). Placement took 22 minutes (a sign-off ir run
shared the machine for 19 of them). The placed design takes 28,821 um2 with the macros,
60% of the core. ``make timing`` on ``3_place.odb``, ideal clock, functional constraints at
SS: setup +5.9 ps (``u_scoreboard.pending_q`` to ``release_kind``), hold -9.7 ps. The
placement gate passed (every endpoint constrained, macros legal, both grids reach every
instance).

Clock tree
----------

The chains were restitched leaf by leaf: 14,714 clock-leaf changes along the chains as
stitched at placement, 3,252 after, and 16 ``scan_out`` port buffers. Repair found 538
setup and 5,235 hold endpoints, inserted 148 hold buffers and one delay cell, and left 409
endpoints inside the 15 ps hold margin for want of setup slack, worst -34.7 ps on
``u_issue.issue_data_q[410]`` (run 5: 245, worst -11.5 ps on the same registers). Setup
after repair +17.6 ps; 114,582 cells; 8 minutes.

Global route
------------

No overflow, after 13 extra iterations (5 minutes of the stage's 41). Usage of each layer's
adjusted capacity: M2 58.9%, M3 59.8%, M4 38.4%, M5 53.6%, M6 10.4%, M7 16.4%;
1,384,073 um of wire. Repair on the global-route parasitics: 555 buffers on 229 nets for
slew, 27 resized cells and 7 buffers for setup (+21.2 ps against the flow's 20 ps margin),
and 969 hold buffers, which took hold to the 15 ps margin (15.001 ps). 116,659 cells.

Detailed route
--------------

8 threads, router stopped after iteration 5: 38,867, 3,434, 2,235, 93, 52 and 50 violations
after iterations 0 to 5, in both passes. 57 minutes and 41.3 GB at peak in the second pass
(2 h 30 min and 40.6 GB in the first).

Timing ECO
----------

The ECO's edit session (``5_2_eco.log``, both passes) read setup +21.2 ps and hold -4.8 ps on
the routed database's extracted parasitics, found 50 router violations on 49 signal nets, 286
hold endpoints within its 8 ps margin and none within the setup margin, upsized 3 tree buffers
to BUFx16f for clock slew, and placed 287 delay cells; 290 cells changed and 629 nets were to
be routed again.

Its routing session failed. The router in ``flow/eco_route.tcl`` did not keep the loaded wires:
its track assignment took 582,236 vertical and 430,964 horizontal wires, and its iteration 0
routed the whole design again, reaching 3,680,808 violations and 44 GB in 30 minutes on 4
threads, then stopped with ``checkConnectivity break, net req_data[55]`` and a segmentation
fault. It failed the same way a second time (the ECO stage ran again under ``make signoff``).
The cause is not found: the edit session's database is 257 MB against the router's 190 MB,
and a count of the edit session's database afterwards found wires on 116,907 of its 117,537
signal nets (630 without, the ECO's own), against 117,250 of 117,250 in the router's: the
wires were in the database, and the router of the new session did not keep them. Why was not
traced.

The rest of run 6 therefore goes on with ``ECO=0``: the detailed router's database, with its
50 violations and the hold misses that the ECO would have mended, passes to fill, the final
database and GDS unchanged.

Fill, final database and GDS
----------------------------

``make gds ECO=0`` from the routed database: fill, final database and GDS in 24 minutes. The
final report read 2.58% of drop.

Sign-off
--------

``make signoff ECO=0 SIGNOFF_ARGS="-j 12 --record"`` on commit 1954494 took 30 minutes for
``signoff run`` and ended ``SIGNOFF FAIL``: 18 checks passed (lock, ir, power, sdc,
constrained, corners, parasitics, macros, grid, placement, size, design, bench, coverage,
mutants, crossings, exceptions, goals); equiv, rtl, structure and drc failed; gatesim,
routing, lvs, slack, clocks and electrical stood open. Excerpt: ``006_signoff_excerpt.txt``;
figures in ``signoff.csv``.

* Setup at SS met, +21.2 ps; hold at FF -4.8 ps on 43 of 41,556 endpoints (69.2 ps in all),
  worst ``u_issue.u_park_queue.g_entry[3].strobe[62]`` to ``u_issue.issue_strobe_q[62]``: the
  misses the ECO would have mended.
* drc: no rule fails in the 103 windows it ran on (M7.W.2 gone with the narrowed stacks); it
  fails only because the pending drc row now matches nothing, and that row is removed.
* routing: 22 M3 spacing and 28 M2/M3 shorts, most of them signal wires against the VDD or
  VSS rails; lvs reads 3 shorts (VDD and VSS each to signal nets, and one signal pair).
* structure, equiv and rtl, and the own scan-shift check, all point at one cause: after the
  tree, the scan restitch moved port ``scan_out[9]`` onto a new net behind its port buffer,
  and the old net, which still feeds functional logic, kept the name ``scan_out[9]``. The
  database held the two nets apart; the written Verilog joined them. structure reads two
  drivers on ``scan_out[9]``, equiv and rtl read one register
  (``u_scoreboard.g_slot[0].g_epoch[2].counter[6]``) whose next state differs, gatesim fails
  ``test=registers`` on the final netlist (error counters), and scan-shift reads chain 9
  broken after 1,248 of 1,250 flops. A check of the final database found no other net that
  carries a port's name without the port. ``flow/scan_restitch.tcl`` now renames such a net
  (commit 4350425); that fix has not yet run through the flow.
* electrical: 1 pin over the 0.32 ns slew limit at SS (0.3376 ns); clocks: 2 flop clock pins
  over 60 ps at TT (62.9 ps), which the ECO's tree-buffer upsizing would have addressed.
* Own checks: four-state passed; utilization 63.0% with the macros, 116,659 cells; SLVT 0.80%;
  port registers within the 55.5 ps window on every edge (worst 39.9 ps, south, SS); bus
  report: every segment meets setup (worst 218.2 ps, line pins to R), 18 misses against the
  plan (lengths outside its ranges, and 6 rows with a segment that has no M5-M7 wire).

Left for the next run: the ECO's routing (the router in its own session rerouted the whole
design), then the flow from the tree with the restitch fix, and sign-off again.
