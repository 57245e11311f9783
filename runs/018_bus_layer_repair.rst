Run 18: bus nets moved to their planned layers, and the bus report's port timing
=================================================================================

Run 18 starts from run 13's routed database (``5_2_route.odb``, the router's session with its
ECO), as runs 16 and 17 did, and redoes the fill stage, the threshold-voltage ECO, the final
database and sign-off, with the fill stage's bus layer repair (``flow/bus_layer_repair.tcl``,
commit 41197e7) added to run 17's flow.

Run 17's bus report misses
--------------------------

Run 17 signed off (SIGNOFF PASS, 28 checks), but the project's bus report missed the Bus plan
document in 4 rows: three rows with a segment under half of its routed length on M5 to M7 (station
to row 0: 20%, station to row 1: 28%, row 2 to rf: 40%), and pins to R at -1.2 ps on
``axi_rdata[375]``, where sign-off's timing met setup everywhere (+7.6 ps at SS).

Pins to R: a fault of the report, not of the layout
---------------------------------------------------

The report read the constraints before the parasitics. The constraints take the port budgets from
the mean clock arrival of the registers, measured when they are read (the sign-off command's
``at_mean_arrival``, ``-reference_pin``), so the report measured that mean on wires without
parasitics and took another reference register than sign-off does (sign-off's
``timing/func/SS/sta.tsv`` names ``u_axi_master.g_queue[2].head_q[439]$_DFF_P_/CLK``). The
same path read -1.2 ps in trial sessions on run 17's final database with the flow's
``6_final.spef``, with the threshold-voltage ECO's ``5_route_vt.spef`` and with sign-off's
``parasitics/SS.spef``, so the extraction was not the cause. Commit 4e49169 reads the parasitics
first, as the threshold-voltage ECO and sign-off do. On run 17's database the report then reads
pins to R from +22.9 ps, and head to pins from +184.8 ps (was +208.9 ps): every port path moved by
the same 24 ps, with the reference. It still misses the three layer rows
(``017_bus_report_excerpt.txt``). Which register the report now takes was not printed; that it is
sign-off's is inferred from the reading order, not checked.

The layer rows: cause
---------------------

Trial sessions on run 17's final database walked the nets of the worst segments (the register,
the hold and placement buffers, the macro pins) and summed each net's wire by layer:

- ``station_line_q[248]`` to row 0 of slice 3 (20%): 86.1 um of one buffer net runs on M3 down
  the pin channel beside slice 3 (x = 72 um, y 224 to 138 um), and 34 um more on M3 in the logic
  band above the field.
- ``station_line_q[271]`` to row 1 (28%): 65.8 um on M3 from the band down to y = 215 um at
  x = 90 um, in the channel between the row 2 macros.
- ``station_line_q[81]`` to row 1 (46%): a staircase of M3 and M5 pieces of 1 to 3 um, joined by
  M4 jogs, down the crowded channel (one net, 110 guides).
- ``rd_out[10]`` of slice 7 to ``rf_data[458]`` (40%): runs on M3 and M4 after the half-select
  gates in the channel.

The global router has no layer range for a signal net, and ``flow/bus_layers.tcl`` takes 80% of
M3 from it in the pin channels: the 20% left is where these bits went.

The fix
-------

The fill stage runs the bus report on the routed database first (``5_3_bus_report.log``,
``bus_routed/bus_segments.csv``, which now names each segment's nets). Inside the fill stage's
incremental global route, after its end, the repair takes every segment of a class that the plan
puts on M5 to M7 and that reads below ``BUS_LAYER_REPAIR_SHARE`` (0.6) there, and moves each of
its nets' vertical M3 guides and horizontal M4 guides of at least ``BUS_LAYER_REPAIR_RUN_UM``
(2 um) two layers up (M3 to M5, M4 to M6), with a via stack from the old layer to the new one
wherever another guide of the net meets the run. M4 runs that reach over a macro stay: they are the
crossings between two macros' M4 pins in a channel. The nets' wires are destroyed, and the
stage's detailed route, which starts from the guides of all nets, routes them again.

Judged on run 17's guides before any routing (a trial session on ``5_2_route.odb`` with run 17's
segment list): a run limit of 10 um moved 51 runs of 45 nets and left a segment expected at 54%,
since the staircases are made of short pieces; 2 um moves 198 runs of 71 nets, and the worst
segment below 60% is expected at 77%, if the router keeps the moved lengths. 49 nets of run 17's
list were not in that database (nets of the fill stage's own hold cells); in the flow the list
comes from the same database.

Result
------

Run 18 was started at 14:37 UTC on 2026-12-24 (``make gds``, then
``make signoff SIGNOFF_ARGS="-j 8 --record"``); ``make gds`` took 1 h 18 min (excerpt
``018_fill_excerpt.txt``).

- The repair found 64 segments below 60% in the bus report of ``5_2_route.odb`` and moved 198
  runs of 71 nets, as on run 17's guides. 49 nets of the list were no longer in the database when
  the repair ran (split by the clock slew repair's hold delay cells in the same session); their
  runs were not moved.
- The fill stage's router read 2,203, 230, 216 and 0 violations (run 17: 1,610, 225, 216 and 0),
  with 0 left. The stage took 61.5 min (run 17: 55.9 min) and peaked at 47,573,180 KB
  (45.4 GiB; run 17: 46.0 GiB), at the edge of the machine's memory. The router again rewrote
  the wires of 131,948 untouched nets and kept 87.
- The threshold-voltage ECO swapped the same 12 cells; its timing after them: setup +7.6 ps at
  SS, +172.3 ps at TT, +246.4 ps at FF; hold +39.3, +26.6 and +10.7 ps (run 17: +12.7 ps at FF).
- ``make bus-report`` on run 18's final database (excerpt ``018_bus_report_excerpt.txt``):
  BUS REPORT PASS, 0 misses. The worst segment share on M5 to M7 is 60% in station to row 1,
  row 1 to rf and row 2 to rf, 61% in station to row 0, 62% in issue to W queue and 78% in tag to
  rf (run 17: 20%, 28%, 51%, 40%, 57% and 78%). The router did not keep the moved lengths that
  the expectation of 77% assumed; why was not read. Every segment meets setup (pins to R from
  +25.1 ps).
- ``make signoff SIGNOFF_ARGS="-j 8 --record"`` (started at about 15:55 UTC, about 70 min):
  SIGNOFF PASS moquegua_mct, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record (excerpt ``018_signoff_excerpt.txt``). Setup +7.6 ps at SS (TT +173.9, FF
  +247.0), hold +10.7 ps at FF (SS +41.4, TT +26.6), port registers 44.8 ps from the mean at
  SS, clock pin slew 56.1 ps at TT, worst signal slew 0.3157 ns at SS, IR drop 2.42% and 2.43%,
  125.8 mW, 1,303,103 um of wire. The project checks in the same target passed: scan shift (16
  chains, 19,991 flops), four-state, utilization (66.2%), Vt mix (0.71% SLVT), port-register
  skew and the bus report (0 misses). ``signoff/pending`` holds no row after this run.
