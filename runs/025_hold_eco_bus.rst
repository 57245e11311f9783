Run 25: run 23's filled database through the hold ECO of commit d72676b
=======================================================================

Run 25 is run 24 (record ``024_hold_eco.rst``) with the hold ECO of commit d72676b, which also
runs the bus layer repair, on a bus report of the filled database, before its route. Run 23's
build folder, which held run 24, was copied (``cp -a``) to a new folder before the start, so run
24's results stay as they were; in the copy the stage digests of synthesis to fill were
unchanged and only the hold ECO's (``hold.md5``) was new. ``make
build/flow/results/asap7/moquegua_mct/base/5_5_hold.odb NUM_CORES=8``, then ``make gds`` and
``make signoff SIGNOFF_ARGS="-j 12 --record"``, in a worktree of commit d72676b.

Hold ECO
--------

The bus report of the filled database (``5_5_bus_report.log``, the run's first step) passed, and
its segment list read two rows of the line station to row 1 at 57% on M5 to M7, under the
repair's 60%. From the stage's log::

  Hold ECO: worst hold slack -9.7 ps at fast (u_delivery.free_q[0][84]$_SDFF_PP1_/SI)
  Hold ECO: 19 endpoints with hold slack under 10.0 ps
  Hold ECO: worst signal load pin slew 355.5 ps (data slew bound 300 ps)
  Data slew: 5 buffers added, 10 nets to route again
  Hold repair: 18 delay cells; 19 endpoints at the margin or above, 0 still under it (worst 11.5 ps)
  Hold ECO: 46 nets to route again
  Bus layer repair: 2 segments of 6 planned M5-M7 classes below 60% on their main layers
  Bus layer repair: 16 nets of the data slew repair's buffers on bus nets of M5-M7 segments
  Bus layer repair: 8 runs of 4 nets moved up, 0 nets of the list no longer in the database; worst share 57% before, about 83% expected
  Hold ECO: 4 bus nets routed again in moved guides
  Hold ECO: 0 violations left by the router (report 5_5_hold_drc.rpt)

The data slew and hold repairs made the same edits as in run 24. The router went from 235
violations after iteration 0 to 107, 107 and 0 after iterations 1 to 3, with no ``DRT-1231``.
The stage took 43 min 31 s at a peak of 47,497,292 KB.

A bus report of the final database (``make bus-report`` into a folder of its own, beside the
sign-off below) passed with 0 misses: run 24's miss, ``station_line_q[66]`` to row 1's
``wd_in[2]``, went from 46% to 64% on M5 to M7, and ``station_line_q[78]`` to ``wd_in[14]``
from 57% to 82%.

Sign-off
--------

In the run's worktree (commit d72676b), from 04:23 UTC (excerpt ``025_signoff_excerpt.txt``)::

  SIGNOFF PASS moquegua_mct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup +5.0 ps at SS (``u_issue.issue_data_q[344]/D``), +181.7 ps at TT, +252.4 ps at FF;
  hold +10.3 ps at FF (``u_issue.issue_data_q[378]/D``), +18.8 ps at TT and +28.1 ps at SS, the
  same in the shift mode (``timing/*/*/sta.tsv``); the same figures as run 24 to 0.01 ps.
- electrical: worst signal slew 0.2992 ns at SS (``data_slew_split_53352/A``,
  ``timing/func/SS/max_slew.rpt``).
- clocks: port registers at most 38.4 ps from the mean arrival, clock-pin slew 49.0 ps at TT;
  drc (0), lvs, routing (0 router violations), IR drop (2.34%, 14.7 mV) and every other check
  passed. Power 125.8 mW at SS, cell area 18,601.7 um2, 131,988 placed cells.

Every project check in the same target passed, and the target exited 0: ``make scan-shift``
(16 chains, 19,991 flops), ``make four-state`` (9 control outputs known from the second reset
edge on, and the load's line delivered), ``make report-utilization`` (66.2% with the macros,
53.4% without, 131,988 cells), ``make report-vt`` (0.71% SLVT), ``make report-clock`` (every port
register within 55.5 ps of the mean at both corners; worst 38.4 ps on the west edge at SS) and
``make bus-report`` (``BUS REPORT PASS``, 0 misses). ``runs/signoff.csv`` holds this run's
figures.

========================================  ====================  ====================
Sign-off                                  Run 24                Run 25
========================================  ====================  ====================
Verdict                                   PASS, 28 checks       PASS, 28 checks
Setup at SS                               +5.0 ps               +5.0 ps
Hold at FF                                +10.3 ps              +10.3 ps
Worst signal slew at SS                   0.2992 ns             0.2992 ns
Port registers off the mean               38.4 ps               38.4 ps
Bus report misses                         1 (46%)               0
Project checks                            bus report failed     all passed
========================================  ====================  ====================
