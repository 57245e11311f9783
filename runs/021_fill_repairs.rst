Run 21: run 20's routed database through a new fill stage
===========================================================

Run 21 is run 20 (record ``020_rtl_fixes.rst``: the RTL of commit dc6b83d from an empty build
folder) from its routed database ``5_2_route.odb`` onward, with the fill stage of commit e17e4ec.
Run 20's build folder was copied and the flow at e17e4ec run in it with ``make route`` and ``make
gds`` on 8 threads: the stage digests of synthesis to the router session's ECO were unchanged, so
only the fill stage ran again. The changes since run 20, each for one of its sign-off misses:

- Port registers 57.0 ps off the mean at SS (70.0 ps at FF), the W queue's head register
  (``head_q``): the clock slew repair also takes level nets whose loads are clock gates. A buffer
  that the repair on the placement had put on the root tree at (77.7, 163.6) um drove the W
  queue's head and tail gates at y 300 to 311 um, 229.1 ps of slew at their clock pins (commit
  4b6455e). The port budgets are read again on the routed tree first (1613ec1).
- Hold -10.6 ps at FF, 17 endpoints of the issue register behind the park queue's multiplexer:
  a hold repair (``flow/hold_repair.tcl``) puts delay cells on the launch side of each
  endpoint's worst hold path, read again after each cell (4b6455e).
- Signal slew 0.4882 ns at SS, 90 pins: the data slew repair's buffer stands beside a weak
  driver and takes every load (3954d29, first run on the design).
- Bus report, one segment of line station to row 1 at 37% on M5-M7: the bus layer repair found
  50 of its listed nets nowhere, since it read the list as a Tcl list, which drops the
  backslashes of escaped names (5ab7363).

Four starts stopped before this run and are not counted as runs. The first began the tree stage
again, because the placement gate followed the new checkout's file dates; it was stopped, and
commit 4cba7de digests the gate's inputs. The second stopped in the clock slew repair
(``FLW-0449``): on the tree stage's frozen port budgets the W queue head gate's enable had 22.9 ps
of setup, which allows no 22 ps shift with the 8 ps margin, where run 20's sign-off read 61.3 ps
(commit 1613ec1 reads the budgets again). The third was stopped by hand in its repair route to
take in the bus layer repair's fix (5ab7363). The fourth stopped in the repair's router, in its
second iteration, with ``DRT-1231`` at ``u_axi_master.g_queue[2].g_gated.g_tail[0].entry_q[307]/D``,
a pin of a net that no repair had touched; the repair now routes again on that error (e17e4ec),
as the router session's ECO does.

Fill stage repairs
------------------

From the fill stage's log::

  Clock slew: 2 level nets of the tree over 200 ps at any corner (worst load pin of any clock net 229.1 ps)
  Clock slew: max_length28003 at (77.7, 163.6) um, loads' centroid (75.9, 305.5) um; worst load slew 229.1 ps extracted, 202.8 ps estimated on M3; setup into its registers 61.0 ps
  Clock slew: 92 delay cells on 88 endpoints; 0 endpoints still under the shift plus the margin, 0 under the shift
  Clock slew: clkbuf_2_3__f_u_axi_master.g_queue\[2\].g_gated.g_tail\[0\].u_tail_gate.gated_clk moved to (112.0, 290.2) um (asked (111.4, 291.3) um), predicted worst load slew 97.0 ps, register clock shift -41.7 ps
  Clock slew: max_length28003 moved to (77.7, 226.8) um (asked (76.8, 227.5) um), predicted worst load slew 92.9 ps, register clock shift -22.0 ps
  Hold repair: 39 endpoints with hold slack under 10.0 ps
  Hold repair: 57 delay cells; 39 endpoints at the margin or above, 0 still under it (worst 10.2 ps)
  Data slew: 89 signal nets over 300 ps at SS (worst load pin of any signal net 668.9 ps)
  Data slew: 89 buffers added, 178 nets to route again
  DRC repair: 2 cells mirrored, 183 nets of the clock slew repair, 114 of the hold repair, 178 of the data slew repair, 484 nets to route again
  Bus layer repair: 262 runs of 67 nets moved up, 0 nets of the list no longer in the database; worst share 27% before, about 81% expected
  DRC repair: DRT-1231 on attempt 1, wires of 220 nets destroyed, routing again

The hold repair read -9.9 ps at ``u_issue.issue_data_q[378]`` (sign-off of run 20: -10.6 ps)
and left it at +12.4 ps with two cells. A probe of the W queue head gate's buffer on the
placement estimate (M3 clock wires), before the run, read the head register's clock 21.6 ps
earlier at SS and 22.0 ps earlier at FF at the chosen point, and no more than 22.7 ps anywhere
on the line, so the move mends FF as well as SS.

The repair route's first call went from 3,582 violations after iteration 0 to 283 after
iteration 1 and stopped in iteration 2 with ``DRT-1231`` at the same pin as the fourth start;
the wires of 220 nets (that pin's net and those of the cells within 2 um) were destroyed and the
router called again, which went from 4,298 to 555, 499, 266, 263 and 253 after its iterations 0
to 5 and stopped there by configuration::

  DRC repair: 253 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 131980 with their wires as before, 212 changed by the router

Of the 253, 157 are metal spacing, 42 end-of-line keep-out, 27 shorts and 16 cut spacing; 195
are on M1 and M2. 148 name a supply net, and several name the first level of a gated clock tree
(``clknet_0_*`` of the park queue's entries, the input, delivery, station and read gates), whose
wires the router ripped up next to the repair's cells. They cluster at x 130 to 150 um, y 290 to
300 um (56, the W queue) and x 70 to 90 um, y 0 to 30 um (about 40, the intake). In run 20 the
same stage's router cleared all 3,477 (267, 194, 0) in one call. The stage took 1 h 15 min at a
peak of 48,503,172 KB, the whole of the machine's memory.

The threshold-voltage ECO read, and swapped 39 cells to SLVT::

  Routed database:
    SS  setup   -37.9 ps (168 endpoints below 0, TNS -1734.7 ps), hold     4.6 ps
    TT  setup   180.4 ps (0 endpoints below 0, TNS 0.0 ps), hold    -2.4 ps
    FF  setup   251.3 ps (0 endpoints below 0, TNS 0.0 ps), hold   -13.4 ps
  After the swaps:
    SS  setup     6.0 ps (0 endpoints below 0, TNS 0.0 ps), hold     4.6 ps
    TT  setup   180.4 ps (0 endpoints below 0, TNS 0.0 ps), hold    -2.4 ps
    FF  setup   251.3 ps (0 endpoints below 0, TNS 0.0 ps), hold   -13.4 ps

A probe of the final extraction at FF (``find_timing_paths`` with the functional constraints)
read 8 hold misses, all at inputs behind nets that the data slew repair had buffered, the worst
``u_delivery.free_q[1][156]/SI`` at -13.4 ps from ``u_response.store_context_q[117][6]``, whose
net (``_002548_``) the repair had moved with every load onto a buffer beside that scan flop. The
other seven start at ``store_context_q[118][3]``, ``u_issue.current_q[11]``,
``u_park_queue.g_entry[3].strobe[51]`` (two), ``u_delivery.rf_data[400]``,
``store_context_q[90][3]`` and ``u_store_ids.free_q[27]``. The hold repair ran ahead of the data
slew repair and did not see them.

Sign-off
--------

``make gds`` then ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in the run's worktree (commit
e17e4ec), from 20:11 UTC (excerpt ``021_signoff_excerpt.txt``)::

  SIGNOFF FAIL moquegua_mct (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: hold at FF -13.4 ps on 8 of 41,556 endpoints and at TT -2.4 ps on 2, both modes, the
  scan inputs above; setup +6.0 ps at SS (TT +179.9, FF +251.1), hold at SS +4.6 ps.
- electrical: every slew, capacitance and fanout item passed (worst signal slew 0.3177 ns at
  SS against 0.32 ns); the check failed only on the pending row of run 20's slew miss, which
  sign-off asks to remove once nothing fails under it.
- clocks (open under run 20's pending row): port registers 58.5 ps from the mean arrival at SS
  against 55.55 ps, 5 of 2,516, worst ``u_axi_master.read_data_q[405]`` (the R channel's input
  register) on ``clkbuf_leaf_16`` of the read gate's tree, whose leaf wire took 124.8 ps at SS
  in a probe of sign-off's SS extraction. TT and FF passed: ``make report-clock`` read the
  north edge's worst at FF at +45.6 ps (run 20: +70.0 ps, the W queue's head register). The
  mean arrival at SS fell by 3.5 ps (437.8 ps, run 20: 441.3 ps) as the W queue's registers
  clocked earlier, which took the R channel's register over the bound. Which registers made
  up the 5 at SS was not read.
- drc, lvs, routing and every other check passed. The router's 253 violations of its own report
  did not fail sign-off's drc (KLayout, the platform's deck) or routing check.

Of the project's checks in the same target, ``make scan-shift`` passed (16 chains, 19,991 flops),
``make four-state`` passed (``FOUR STATE PASS: 9 control outputs known from the second reset
edge on, and the load's line delivered``), ``make report-utilization`` read 66.1% with the
macros and 53.4% without (131,956 cells), ``make report-vt`` 0.72% SLVT, ``make report-clock``
failed at SS on the north edge (+58.5 ps) and ``make bus-report`` failed with 1 miss: the same
segment of line station to row 1 as run 20 at 37% on M5 to M7. Before the fill stage that
segment was at 78%; the data slew repair put a buffer halfway along its net ``net32622``
(behind the hold cell ``hold32628``), and the new net ``data_slew_split_net_53328`` was routed on
M2 to M5, outside the bus layer repair's list.

========================================  ====================  ====================
Sign-off                                  Run 20                Run 21
========================================  ====================  ====================
Setup at SS                               +6.4 ps               +6.0 ps
Hold at FF                                -10.6 ps, 17          -13.4 ps, 8
Hold at TT                                +27.9 ps              -2.4 ps, 2
Worst signal slew at SS                   0.4882 ns, 90 pins    0.3177 ns, none over
Port registers off the mean, SS           57.0 ps (head_q)      58.5 ps (read_data_q)
Port registers off the mean, FF           70.0 ps (head_q)      45.6 ps
Router violations before fill             0                     253
Bus report misses                         1 (37%)               1 (37%)
========================================  ====================  ====================

Changes of the flow after this run, not run on the design in this record: the hold repair runs
after the data slew repair, and the repair route is called again while violations are left and
fall (commit 529277d); on ``DRT-1231`` only the named pin's net loses its wires (f45788c); the
bus layer repair also takes the data slew buffers' output nets on bus nets of M5-M7 segments
(a4214f7). Nothing in the flow yet addresses the R channel register's leaf.
