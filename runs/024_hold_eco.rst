Run 24: run 23's filled database through the hold ECO of commit b44ce19
=======================================================================

Run 24 is run 23 (record ``023_fill_port_skew.rst``) with the hold ECO stage of commit b44ce19
(``flow/hold_eco.tcl``, make's ``5_5_hold.odb``) after its threshold-voltage ECO, and the final
stage, GDS and sign-off again. It ran in run 23's build folder from a worktree of commit b44ce19:
the stage digests of synthesis to fill were unchanged (the new config section "Hold ECO" lies
outside the fill stage's digest, which was read to be the same before the start), so only the new
stage's digest (``hold.md5``) was new. The new recipe line of the fill stage's make step, which
copies the threshold-voltage ECO's database to ``5_4_vt.odb``, was done by hand with ``cp`` in
that build folder, since the fill stage itself did not run again; a rebuild from an empty folder
runs it as part of the step.

``make build/flow/results/asap7/moquegua_mct/base/5_5_hold.odb NUM_CORES=8``, then ``make gds``
and ``make signoff SIGNOFF_ARGS="-j 12 --record"``. Run 23's sign-off was still running when the
hold ECO started; the ECO's process was stopped (``SIGSTOP``) at the start of its detailed route,
from 01:10 to 01:45 UTC, and continued once that sign-off had finished, since the two together
would have passed the machine's memory. The stage took 1 h 26 min of wall time with that pause,
at a peak of 47,779,016 KB.

Hold ECO
--------

From the stage's log (``5_5_hold.log``), on the extraction that the threshold-voltage ECO read
(``5_route_vt.spef``) with the flow's constraints::

  Hold ECO: worst hold slack 4.8 ps at slow (u_response.station_line_q[506]$_DFF_P_/SI)
  Hold ECO: worst hold slack -9.7 ps at fast (u_delivery.free_q[0][84]$_SDFF_PP1_/SI)
  Hold ECO: 19 endpoints with hold slack under 10.0 ps
  Hold ECO: worst signal load pin slew 355.5 ps (data slew bound 300 ps)
  Data slew: 5 signal nets over 300 ps at SS (worst load pin of any signal net 355.5 ps)
  Data slew: _015011_ (driver u_issue.u_park_queue.g_entry\[3\].strobe\[54\]$_DFF_P_, SDFHx1_ASAP7_75t_L), 2 loads, worst load pin 355.5 ps: 2 loads to data_slew_split_53351 at (137.4, 35.0) um
  Data slew: 5 buffers added, 10 nets to route again
  Hold repair: 19 endpoints with hold slack under 10.0 ps
  Hold repair: 18 delay cells; 19 endpoints at the margin or above, 0 still under it (worst 11.5 ps)
  Hold ECO: 46 nets to route again
  Hold ECO: 0 violations left by the router (report 5_5_hold_drc.rpt)
  Wrote .../5_5_hold.odb

The stage's first reading equals sign-off's of run 23 at FF (-9.7 ps at the same scan input).
Three of the five slow nets are driven by delay cells (HB4) of the router session's ECO, and one
is the scan output of ``g_entry[3].strobe[54]``, whose loads include run 23's slowest pin. The
legalizer moved the 5 buffers up to 14.3 um and the 18 delay cells up to 9.8 um from where they
were asked, with every other cell locked and the stack columns blocked. The router went from 253
violations after iteration 0 to 108, 107 and 0 after iterations 1 to 3, with no ``DRT-1231``;
148,804 filler cells were placed again.

Sign-off
--------

In the run's worktree (commit b44ce19), from 02:31 UTC (excerpt ``024_signoff_excerpt.txt``)::

  SIGNOFF PASS moquegua_mct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup +5.0 ps at SS (``u_issue.issue_data_q[344]/D``), +181.7 ps at TT, +252.4 ps at FF;
  hold +10.3 ps at FF (``u_issue.issue_data_q[378]/D``), +18.8 ps at TT and +28.1 ps at SS, the
  same in the shift mode (read from ``timing/*/*/sta.tsv``).
- electrical passed: the worst signal slew at SS is 0.2992 ns at ``data_slew_split_53352/A``
  (``timing/func/SS/max_slew.rpt``), the input of one of this stage's buffers.
- clocks passed: port registers at most 38.4 ps from the mean arrival, clock-pin slew 49.0 ps
  at TT; drc (0), lvs, routing (0 router violations), IR drop (2.34%) and every other check
  passed. Power 125.8 mW at SS, cell area 18,601.7 um2, 131,988 placed cells.

Of the project's checks in the same target, ``make scan-shift`` passed (16 chains, 19,991
flops), ``make four-state`` passed (9 control outputs known from the second reset edge on, and
the load's line delivered), ``make report-utilization`` read 66.2% with the macros and 53.4%
without (131,988 cells), ``make report-vt`` 0.71% SLVT, ``make report-clock`` passed (every port
register within 55.5 ps of the mean at both corners), and ``make bus-report`` failed with 1
miss: the line station to row 1 has one segment, ``station_line_q[66]`` to row 1's
``wd_in[2]`` in both halves, at 46% on M5 to M7 (the plan asks 60%). Its nets include
``net31389``, which this stage's data slew repair split behind the hold cell ``hold31395``; the
new net to the macro pin was routed on M2 to M4, outside any bus layer repair, which in run 23
had left that segment above its share. Commit d72676b runs the bus layer repair in this stage
too (run 25).

The target's exit status is 2 for that miss alone; ``runs/signoff.csv`` holds this run's figures.

========================================  ====================  ====================
Sign-off                                  Run 23                Run 24
========================================  ====================  ====================
Verdict                                   FAIL (slack,          PASS, 28 checks
                                          electrical)
Setup at SS                               +5.1 ps               +5.0 ps
Hold at FF                                -9.7 ps, 4            +10.3 ps
Hold at TT                                +0.1 ps               +18.8 ps
Worst signal slew at SS                   0.3555 ns, 3 pins     0.2992 ns
Port registers off the mean               passed                38.4 ps, passed
Router violations before fill             0                     0 (and 0 after the ECO)
Bus report misses                         0                     1 (46%)
========================================  ====================  ====================
