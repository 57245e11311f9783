Run 23: run 20's routed database through the fill stage of commit 7077fd3
=========================================================================

Run 23 is run 20 (record ``020_rtl_fixes.rst``) from its routed database ``5_2_route.odb``
onward, with the fill stage of commit 7077fd3. Run 20's build folder was copied, and ``make
route`` and ``make gds`` ran in it on 8 threads; the stage digests of synthesis to the router
session's ECO were unchanged, so only the placement gate's checks and the fill stage ran again.
The changes since run 21 (record ``021_fill_repairs.rst``), each for one of its sign-off misses:

- Hold at FF -13.4 ps on 8 scan inputs behind the data slew repair's buffers: the hold repair
  runs after the data slew repair (commit 529277d).
- Port registers 58.5 ps after the mean arrival at SS (the R channel's input register
  ``u_axi_master.read_data_q``): the clock slew repair also moves a level net whose subtree holds
  a port register more than 40 ps after the mean flop arrival at the flow's slow or fast corner,
  unless a net above it moves for its slew (commit 7077fd3).
- Bus report, one segment of line station to row 1 at 37%: the bus layer repair also takes the
  nets of the data slew repair's buffers on bus nets (commit a4214f7).
- ``DRT-1231`` in the repair route: the retry destroys the nets of the cells within 2 um of the
  named pin's cell again, as run 21 did, and the repair route is called again once at most
  (commits f45788c, 7077fd3).

One start of the fill stage at commit a4214f7 (build folder ``build22``) is not counted as a
run: its repair route stopped with ``DRT-1231`` at ``u_axi_master.g_queue[2].g_gated.g_tail[0].entry_q[307]/D``
(the pin of run 21's first attempt), then, with only that pin's net destroyed, at
``g_tail[1].entry_q[309]/D`` 2 um away, and the session ended during its third attempt.

Before the run, the port-skew part of the clock slew repair was sourced on run 20's routed
database in a probe session (4 threads, without the route): it found 6 level nets with port
registers over 40 ps, left the three of the W queue's head gate to the move of the level net
above them (``net27997``, moved for its slew), left ``clknet_1_0_0`` of the intake gate (no point
on its line gained 5 ps) and moved the read gate's and the intake gate's level nets. A first
version stepped the nets in two passes and read a constant estimate for the read gate's net in
the second pass; why was not read, and the committed version steps all nets in one pass.

Fill stage repairs
------------------

From the fill stage's log::

  Clock port skew: 19991 flops, mean clock arrival 471.4 ps at slow; 2490 port registers
  Clock port skew: 19991 flops, mean clock arrival 296.1 ps at fast; 2490 port registers
  Clock port skew: worst port register 76.1 ps off the mean; 6 level nets hold port registers over 40 ps
  Clock port skew: clknet_2_3__leaf_u_axi_master.read_clk, worst u_axi_master.read_data_q[405]$_DFF_P_/CLK at +58.6 ps (slow), +45.1 ps (fast)
  Clock slew: clkbuf_2_3__f_u_axi_master.read_clk moved to (102.3, 294.3) um (asked (100.9, 293.3) um), predicted worst load slew 121.7 ps, register clock shift -19.1 ps
  Clock slew: clkbuf_2_0__f_u_issue.input_clk moved to (63.5, 31.3) um (asked (63.5, 30.3) um), predicted worst load slew 111.9 ps, register clock shift -6.9 ps
  Clock slew: 96 delay cells on 92 endpoints; 0 endpoints still under the shift plus the margin, 0 under the shift
  Data slew: 89 buffers added, 178 nets to route again
  Hold repair: 44 endpoints with hold slack under 10.0 ps
  Hold repair: 62 delay cells; 44 endpoints at the margin or above, 0 still under it (worst 10.2 ps)
  DRC repair: 2 cells mirrored, 195 nets of the clock slew repair, 124 of the hold repair, 178 of the data slew repair, 501 nets to route again
  Bus layer repair: 292 runs of 79 nets moved up, 0 nets of the list no longer in the database; worst share 27% before, about 81% expected
  DRC repair: 0 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 132295 with their wires as before, 109 changed by the router

The W queue's level nets moved as in run 21 (-41.7 and -22.0 ps). The read gate's move put one
delay cell on each of four scan inputs of the W queue's head register that its subtree launches.
The repair route went from 3,409 violations after iteration 0 to 268, 201 and 0 after
iterations 1 to 3, with no ``DRT-1231``; why this attempt met none, where the two before it
did, was not read. The stage took 47 min 30 s, and the make step with the threshold-voltage ECO
56 min, at a peak of 47,981,956 KB, the whole of the machine's memory.

The threshold-voltage ECO read, and swapped 36 cells to SLVT::

  Routed database:
    SS  setup   -37.8 ps (166 endpoints below 0, TNS -1717.9 ps), hold     4.8 ps
    TT  setup   180.4 ps (0 endpoints below 0, TNS 0.0 ps), hold     0.1 ps
    FF  setup   250.9 ps (0 endpoints below 0, TNS 0.0 ps), hold    -9.7 ps
  After the swaps:
    SS  setup     5.1 ps (0 endpoints below 0, TNS 0.0 ps), hold     4.8 ps
    TT  setup   180.4 ps (0 endpoints below 0, TNS 0.0 ps), hold     0.1 ps
    FF  setup   250.9 ps (0 endpoints below 0, TNS 0.0 ps), hold    -9.7 ps

Sign-off
--------

``make gds`` then ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in the run's worktree (commit
7077fd3), from 00:43 UTC (excerpt ``023_signoff_excerpt.txt``)::

  SIGNOFF FAIL moquegua_mct (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: hold at FF -9.7 ps on 4 of 41,556 endpoints, both modes: the scan inputs
  ``u_delivery.free_q[0][84]/SI`` (-9.7 ps, from ``u_response.store_context_q[118][3]``) and
  ``u_response.station_line_q[506]/SI`` (-5.0 ps, from ``store_context_q[90][3]``), both behind
  the data slew repair's buffers, and ``u_issue.issue_strobe_q[51]/D`` (-7.8 ps) and
  ``issue_data_q[7]/SI`` (-5.1 ps), both from the park queue's ``g_entry[3].strobe[51]``. TT passed
  (+0.1 ps), setup +5.1 ps at SS. The fill stage's hold repair had read every endpoint at 10 ps
  or more: it reads the nets that the data slew repair splits with the extraction of the whole
  net before the split.
- electrical: signal slew 0.3555 ns at SS on 3 pins (limit 0.32 ns), worst
  ``u_issue.u_park_queue.g_entry[6].data[102]/SI`` and ``_109732_/B2``, on a net that the fill
  stage's repair route routed again.
- clocks passed at every corner. In sign-off's own clock arrivals (``timing/func/*/sta.tsv``) the
  R channel's latest input register is ``read_data_q[393]`` at +17.9 ps from the mean at SS
  (+12.5 at TT, +9.3 at FF for ``read_data_q[396]``), where the move predicted +39.5 ps; the
  latest register found by a search of the port registers' names was ``u_scoreboard.release_q[51]``
  at +45.9 ps at SS.
- drc, lvs, routing and every other check passed.

Of the project's checks in the same target, ``make scan-shift`` passed (16 chains, 19,991
flops), ``make four-state`` passed, ``make report-utilization`` read 66.1% with the macros and
53.4% without (131,965 cells), ``make report-vt`` 0.71% SLVT, ``make report-clock`` passed
(every port register within 55.5 ps of the mean at both corners) and ``make bus-report`` passed
(0 misses): the bus layer repair's move of the data slew buffers' nets mended run 21's miss.

The hold and slew misses are left to a hold ECO on this database (commit b44ce19, run 24).

========================================  ====================  ====================
Sign-off                                  Run 21                Run 23
========================================  ====================  ====================
Setup at SS                               +6.0 ps               +5.1 ps
Hold at FF                                -13.4 ps, 8           -9.7 ps, 4
Hold at TT                                -2.4 ps, 2            +0.1 ps
Worst signal slew at SS                   0.3177 ns, none over  0.3555 ns, 3 pins
Port registers off the mean               58.5 ps at SS         passed
Router violations before fill             253                   0
Bus report misses                         1 (37%)               0
========================================  ====================  ====================
