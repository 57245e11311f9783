Run 20: the RTL of dc6b83d from an empty build folder
=====================================================

Run 20 rebuilds every stage from synthesis, in an empty build folder, for the RTL change of
commit dc6b83d (no line is read while the port reset holds, and fences and releases no longer
wait for an acquire's hold). Its flow is the head flow of commit 2319654 onward (the tree stage
moves slow level nets) with the fill stage's data slew repair (``flow/data_slew_repair.tcl``),
and the global route changes below. Every stage ran on 8 threads.

Synthesis to the tree
---------------------

========================================  ====================  ====================
Stage                                     Run 13                Run 20
========================================  ====================  ====================
Cells at synthesis                        103,363               103,283
Cell area at synthesis (Liberty)          26,780 um2            26,762.6 um2
Synthesis time                            3.3 min               3.0 min
Global placement time                     6.0 min               5.0 min
Level nets over 200 ps, M3 estimate       9 (not moved)         11, all moved
Port registers off the mean, SS           24.6 ps               52.5 ps before the
                                                                step, 6 moved
Tree stage setup / hold after repair      +10.4 / +15.0 ps      +0.5 / -7.6 ps
Hold cells of the tree stage              669 + 1,416           1,168 + 1,508
Endpoints left by the delay-cell step     114                   317
Tree stage time, peak memory              13.5 min, 2.7 GB      13.2 min, 2.6 GB
========================================  ====================  ====================

The tree stage's repair started from -121.1 ps of setup (1,010 endpoints, worst at the issue
register ``u_issue.issue_data_q``) and stopped at +0.49 ps with hold at -7.58 ps.

Global route: the south-west corner
-----------------------------------

The first global route stopped with ``GRT-0116`` after its 30 extra iterations::

  M3              713036        450580           63.19%             0 /  3 / 34
  M5             1099448        636512           57.89%             0 /  1 / 13
  M7              894218        274097           30.65%             0 /  1 /  8
  Total          5175618       2218119           42.86%             2 /  5 / 58

Its overflow fell from 116 after 5 extra iterations to 76, 56, 61, 58 and 55 after 30. Of the
44 GCells in the last report, 42 lie in the south-west corner at x 2 to 33 um and y 7 to 10 um,
one or two tracks over a vertical capacity of 24 to 26, on the ``req_data`` and ``rf_data`` nets
of the pins and on nets of the intake. A probe of ``4_cts.odb`` counted 966 cells at x 0 to 35 um,
y 6 to 12 um, 439 of them HB4xp67 hold cells of the tree stage and 209 scan flops: the intake's
port registers, whose input paths the tree stage padded for hold.

Four changes were tried, each stopped or failed at the global route:

========================  ==========================================================
Change                    Outcome
========================  ==========================================================
``-allow_congestion``     The route went on with the same 55 overflow; the incremental
                          route after the repair's ``repair_design`` (462 buffers on
                          187 nets) had not ended after 27 minutes and was stopped
Corner region adjustment  ``set_global_routing_region_adjustment`` reduces capacity
                          further: 740 overflow after 5 extra iterations, stopped
No repair                 The stage's empty incremental route stopped on the
                          overflow (``GRT-0116``): each ``global_route`` call sets the
                          congestion flag from its own arguments
Incremental allowing it   ``-end_incremental -allow_congestion`` passed, but the
                          parasitics estimate after the stage's antenna repair found
                          no routes (``EST-0005``)
Incremental skipped       The same ``EST-0005`` after the antenna repair, which finds
                          nothing here (the platform has no diode cell)
========================  ==========================================================

A probe session on run 20's ``4_cts.odb`` (the same global route, then an incremental route
with ``-allow_congestion``) kept all 1,577,722 guides and estimated parasitics before and after
the incremental route, so the antenna repair, not the incremental route, drops the routes. The
stage now keeps the overflow, skips the repair on the global routes (``SKIP_INCREMENTAL_REPAIR``),
its empty incremental route and its antenna repair (``SKIP_ANTENNA_REPAIR``), and the ECO's and
the fill stage's incremental routes pass ``-allow_congestion``.
