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

Detailed route and the ECO
--------------------------

The router (8 threads, stopped after iteration 5) went from 32,413 violations after iteration 0
(run 19: 34,885) to 3,297, 1,954, 41, 7 and 5. The ECO of the router's session read the
extracted routes::

  worst slack max -163.9
  worst slack min -53.6
  tns max -47894.7
  927 endpoints within the hold margin of 15 ps, 818 within the setup margin of 8 ps
  100 nets with a data pin over 300 ps of slew at SS
  Data slew: 7 drivers upsized
  Hold: 1288 delay cells, 402 of them ahead of the endpoint on its path; 92 endpoints left without one for want of setup slack or a pin, 74 still inside the margin
  [INFO RSZ-0051] Resized 36 instances: 7 up, 0 up match, 0 down, 29 VT

The worst hold endpoints are the issue register's strobe and data bits behind the park queue's
multiplexer (``u_issue.issue_strobe_q[37]`` at -53.6 ps). Most of the 100 slow nets are driven
by scan flops of the response unit's store contexts and the scoreboard (worst 583.4 ps), whose
buffering the skipped repair on the global routes would have done (``repair_design`` placed 462
buffers on 187 nets in the stopped attempt). The ECO's route started at 17,420 violations after
its iteration 0. The stage peaked at the machine's whole memory (46 of 47 GiB in use, none
available, during the ECO's route).

The ECO's route went from 17,420 violations after its iteration 0 to 1,307, 891, 74, 9 and 5.
Its own reading after the edits, on the parasitics of the routed database before them::

  5 violations left by the ECO's router (report 5_2_eco_drc.rpt)
  After the ECO (parasitics of the routed database before it):
  worst slack max 8.0
  worst slack min -18.8

The route stage took 1 h 54 min at a peak of 48,032,632 KB (run 19: 2 h 13 min, 48.3 GB).
Before the fill stage's repairs, the bus report of the routed database read 4 misses, and the
clock slew repair found 1 level net over 200 ps (worst clock net 229.1 ps).

Fill stage and the threshold-voltage ECO
----------------------------------------

From the fill stage's log::

  Clock slew: 1 level nets of the tree over 200 ps at any corner (worst load pin of any clock net 229.1 ps)
  Clock slew: 92 delay cells on 88 endpoints; 0 endpoints still under the shift plus the margin, 0 under the shift
  Data slew: 89 signal nets over 300 ps at SS (worst load pin of any signal net 668.9 ps)
  Data slew: 89 buffers added, 178 nets to route again
  DRC repair: 2 cells mirrored, 181 nets of the clock slew repair, 178 of the data slew repair, 368 nets to route again
  Bus layer repair: 202 runs of 53 nets moved up, 50 nets of the list no longer in the database; worst share 27% before, about 63% expected
  DRC repair: 0 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 132360 with their wires as before, 125 changed by the router

The repair router went from 3,477 violations to 267, 194 and 0. Why 50 nets of the bus list were
no longer found by name was not read. The stage took 55.4 min at a peak of 47,938,792 KB. The
threshold-voltage ECO then read, and swapped 19 cells to SLVT (1 swap undone for hold)::

  Routed database:
    SS  setup   -37.2 ps (149 endpoints below 0, TNS -1499.4 ps), hold    45.0 ps
    FF  setup   249.7 ps (0 endpoints below 0, TNS 0.0 ps), hold   -10.6 ps
  After the swaps:
    SS  setup     6.4 ps (0 endpoints below 0, TNS 0.0 ps), hold    45.0 ps
    TT  setup   178.0 ps (0 endpoints below 0, TNS 0.0 ps), hold    27.9 ps
    FF  setup   249.7 ps (0 endpoints below 0, TNS 0.0 ps), hold   -10.6 ps

Hold at FF stays 10.6 ps short: the router session's ECO left 92 endpoints without delay cells
for want of setup slack or a pin, and no later stage adds delay cells for hold outside the clock
slew repair's subtrees.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in the run's worktree (commit bc1baa2 with the
bench and documents of the head), from 14:59 UTC. Its failing checks::

  FAIL  electrical   9 of 13 items passed, 1029 s
          fail slew/func/SS: 90 pins over; worst data_slew_split_53256/A 0.4882 ns (at most 0.32), data_slew_split_53253/A 0.4792 ns (at most 0.32)
          fail slew/func/TT: 4 pins over; worst data_slew_split_53256/A 0.3616 ns (at most 0.32), data_slew_split_53253/A 0.3391 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed, 1032 s
          fail hold/func/FF: -0.010633 ns (at least 0), u_issue.u_park_queue.g_entry[1].data[378]$_DFF_P_/QN to u_issue.issue_data_q[378]$_DFF_P_/D; 17 of 41556 endpoints miss, by 0.09723 ns in all
  FAIL  clocks       7 of 10 items passed, 2380 s
          fail port_skew/func/SS/clk: 0.056984 ns (at most 0.05555), u_axi_master.g_queue[2].head_q[107]$_DFF_P_/CLK at 0.4983, mean 0.4413; 5 of 2516 port registers over
          fail port_skew/func/TT/clk: 0.064728 ns (at most 0.05555), u_axi_master.g_queue[2].head_q[107]$_DFF_P_/CLK at 0.4011, mean 0.3363; 91 of 2516 port registers over
          fail port_skew/func/FF/clk: 0.069967 ns (at most 0.05555), u_axi_master.g_queue[2].head_q[107]$_DFF_P_/CLK at 0.3473, mean 0.2773; 100 of 2516 port registers over

The shift mode fails the same slew and hold items. Of the 90 pins over the slew limit at SS, 31
are the inputs of the data slew repair's own buffers, which stood at the far loads' centroid
while a scan flop still drove the long wire to them, 29 are flop outputs and 30 are other pins.
The repair now puts a buffer beside a weak driver (commit 3954d29), which was not run on the
design. lock, size, structure, design, bench, grid, coverage, equiv, gatesim, lvs, placement,
crossings, mutants, macros, drc, parasitics, corners, power, rtl, exceptions, constrained, sdc,
ir, routing and goals passed::

  SIGNOFF FAIL moquegua_mct (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's checks in the same target, ``make scan-shift`` passed (16 chains, 19,991
flops), and ``make four-state``, now with a two-edge reset, the receiver's credit at the first
edge after it and a load answered after it, passed on the routed netlist::

  FOUR STATE PASS: 9 control outputs known from the second reset edge on, and the load's line delivered

``make report-utilization`` read 66.1% with the macros and 53.4% without, 131,899 cells, and
``make report-vt`` 0.70% SLVT.

========================================  ====================  ====================
Sign-off                                  Run 18                Run 20
========================================  ====================  ====================
Setup at SS (VT ECO's reading)            +7.6 ps               +6.4 ps
Hold at FF                                +10.7 ps              -10.6 ps
Worst signal slew at SS                   0.3157 ns             0.4882 ns
Port registers off the mean, SS           44.8 ps               57.0 ps
Router violations before the fill repair  9                     5
========================================  ====================  ====================

What was not done: a second fill stage with the changed data slew repair, any hold repair after
the router session's ECO, and a trace of the tree's skew at the port registers and the issue
register.
