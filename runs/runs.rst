Runs
====

Each row is one run of the flow. Slack figures are at the SS corner with 5% derates and the
33 ps setup uncertainty. Before clock tree synthesis the clock is ideal, and hold is then only
indicative. Area is the standard-cell area with scan, taps and repair buffers.

=== ======================== ======== ============ ============== ============ ========== ========= =================
Run Design                   Stage    WNS (ps)     TNS (ps)       Hold (ps)    Overflow   DRC       Cell area (um2)
=== ======================== ======== ============ ============== ============ ========== ========= =================
1   64 and 48 slots          synth    not timed    not timed      not timed    n/a        n/a       15,838 and 14,146
2   64 slots, 147 x 294 um   place    -395.4       -4,394         -9.4         5.7% tiles not run   18,057
3   48 slots, 159.4 x 318.8  place    -19.6        -19.6          -9.6         2.4% tiles not run   15,563
4   48 slots, 158.5 x 317.0  place    +22.3        0              not read     none (1)   not run   15,511
4                            cts      +0.6         0              -0.6 (2)     n/a        n/a       17,515
4                            grt      +1.4         0              0 (2)        none       n/a       not read
4                            route    not read     not read       not read     none       21,227    not read
4                            sign-off -20.1        -45.6          -5.2         n/a        fail (3)  17,440
5   48 slots, 158.5 x 317.0  place    -8.6         not read       not read     n/a        not run   15,580 (4)
5                            cts      +17.7        0              -26.5 (2)    n/a        n/a       not read
5                            grt      +21.4        0              0 (2)        none (5)   n/a       not read
5                            route    not read     not read       not read     none       50 (6)    not read
6   48 slots, 158.6 x 317.2  place    +5.9         not read       -9.7         n/a        not run   15,619 (7)
6                            cts      +17.6        not read       -34.7 (8)    n/a        n/a       not read
6                            grt      +21.2        not read       0 (2)        none       n/a       not read
6                            route    +21.2 (9)    not read       -4.8 (9)     none       50        not read
6                            sign-off +21.2        0              -4.8         n/a        fail (10) 17,099
7   48 slots, 158.6 x 317.2  place    +2.9         not read       -9.4         n/a        not run   not read
7                            cts      +16.5        not read       -31.4 (11)   n/a        n/a       not read
7                            grt      not read     not read       -3.4 (12)    none       n/a       not read
7                            route    -0.7 (13)    not read       -17.2 (13)   none       0         not read
7                            sign-off +7.9         0              -21.0        n/a        0 (14)    18,600
8   as run 7                 place    +2.9         not read       -9.4         n/a        not run   not read (15)
8                            cts      +4.8         not read       -9.2         n/a        n/a       not read
8                            grt      +23.2        not read       -42.5 (16)   none       n/a       not read
8                            route    +12.2 (17)   0              -60.6 (17)   none       0         not read
8                            sign-off -91.0        -881.0         +8.0         n/a        0 (18)    18,735
9   run 8's routed database  vt ECO   +6.6 (19)    0              +6.3 (19)    n/a        n/a       not read
9                            sign-off +6.6         0              +6.3         n/a        0 (20)    18,735
10  run 8's routed database  vt ECO   +12.3 (21)   0              +8.0 (21)    n/a        n/a       not read
10                           sign-off +12.3        0              +8.0         n/a        0 (22)    18,735
11  seated bus registers     place    -71.7        -71.7          -9.5         n/a        not run   not read
11                           cts      +10.4        not read       +15.0        n/a        n/a       not read
11                           grt      +21.7        not read       not repaired none       n/a       not read
11                           route    not read     not read       not read     none       lost (23) not read
12  run 10's flow, rebuilt   cts      +4.8         not read       -9.2         n/a        n/a       not read
12                           grt      +23.2        not read       not repaired none       n/a       not read
13  seats, bus layers        place    -71.7        -71.7          -9.5         n/a        not run   not read
13                           cts      +10.4        not read       +15.0        n/a        n/a       not read
13                           grt      +21.0        not read       not repaired none (24)  n/a       not read
13                           route    -16.9 (25)   not read       -16.7 (25)   none       9 (25)    not read
13                           vt ECO   +8.4 (26)    0              +13.1 (26)   n/a        n/a       not read
14  run 13's routes, repair  vt ECO   +7.6 (27)    0              +12.7 (27)   n/a        0 (27)    not read
14                           sign-off +7.6         0              +12.7        n/a        0 (28)    18,613
15  run 13's routes, widened fill     not read     not read       not read     n/a        139 (29)  not read
16  run 13's routes, 1 moved vt ECO   +7.6 (30)    0              +12.7 (30)   n/a        0 (30)    not read
17  run 13's routes, 7 moved vt ECO   +7.6 (31)    0              +12.7 (31)   n/a        0 (31)    not read
17                           sign-off +7.6         0              +12.7        n/a        0 (32)    18,647
18  run 13's routes, layers  vt ECO   +7.6 (33)    0              +10.7 (33)   n/a        0 (33)    not read
18                           sign-off +7.6         0              +10.7        n/a        0 (34)    18,647
19  level nets at the tree   cts      +12.9        not read       +15.7        n/a        n/a       not read
19                           grt      +20.3        not read       not repaired none (35)  n/a       not read
19                           route    -33.7 (36)   not read       -1.5 (36)    none       7 (36)    not read
19                           vt ECO   +5.0 (37)    0              +8.4 (37)    n/a        0 (37)    not read
19                           sign-off +5.0         0              +8.4         n/a        0 (38)    not read
20  RTL of dc6b83d, empty    synth    not timed    not timed      not timed    n/a        n/a       26,763 (39)
20                           cts      +0.5         not read       -7.6         n/a        n/a       not read
20                           grt      -37.0 (40)   -882 (40)      -93.0 (40)   58 (41)    n/a       not read
20                           route    -163.9 (42)  -47,895 (42)   -53.6 (42)   58         5 (42)    not read
20                           vt ECO   +6.4 (43)    0              -10.6 (43)   n/a        0 (43)    not read
20                           sign-off +6.4         0              -10.6        n/a        0 (44)    18,592
21  run 20's routed database vt ECO   +6.0 (45)    0              -13.4 (45)   n/a        253 (45)  not read
21                           sign-off +6.0         0              -13.4        n/a        0 (46)    18,598
23  run 20's routed database vt ECO   +5.1 (47)    0              -9.7 (47)    n/a        0 (47)    not read
23                           sign-off +5.1         0              -9.7         n/a        0 (48)    18,599
24  run 23's filled database hold ECO +5.0 (49)    0              +10.3 (49)   n/a        0 (49)    not read
24                           sign-off +5.0         0              +10.3        n/a        0 (50)    18,602
25  run 23's filled database hold ECO +5.0 (51)    0              +10.3 (51)   n/a        0 (51)    not read
25                           sign-off +5.0         0              +10.3        n/a        0 (52)    18,602
=== ======================== ======== ============ ============== ============ ========== ========= =================

Run 4: setup at placement is in the functional constraints (the flow's own read -49.2 ps, all
on ``scan_enable``). (1) Global route of the placement before the tree. (2) Against the 15 ps
hold margin of the flow. The route row is the full route, stopped during its third iteration.
(3) The full sign-off run on the trial route: drc and clocks failed, routing, lvs, slack,
electrical and gatesim open; cell area is sign-off's figure. Record:
``004_frozen_outline_to_gds.rst`` and ``004_signoff_excerpt.txt``.

Run 5: the RTL with the park-queue fix and the flow changes that run 4's sign-off called for;
record ``005_restitch_and_eco.rst``. (4) Placed design area 28,782 um2 less the macros'
13,202 um2. (5) With M3 at 0.40; at 0.45 an overflow of 5 stopped global routing. Setup
figures from the tree on are against the flow's 20 ps setup margin: the slack is the
figure itself, not the slack less the margin.
(6) After iteration 5 of the route with the supply stacks narrowed (40,184, 3,557, 2,425 and 84
after iterations 0 to 3); the router was killed for memory in iteration 6 and wrote no database.

Run 6: run 5's synthesis on the outline derived again from it; record ``006_new_outline_to_gds.rst``.
(7) Placed design area 28,821 um2 less the macros' 13,202 um2. (8) Before the margin: 409
endpoints were left inside the 15 ps hold margin for want of setup slack. (9) Read by the
timing ECO's edit session on the routed database's extracted parasitics; the ECO's routing
session crashed, so the design went on to fill and GDS without it (``ECO=0``). (10) ``make signoff ECO=0``: 18 checks passed
(drc ran with no rule failing); equiv, rtl and structure failed on one net name (the
restitch fix, commit 4350425, not yet run), and drc on its stale pending row; gatesim,
routing, lvs, slack, clocks and electrical open. Excerpt ``006_signoff_excerpt.txt``.

Run 7: run 6's RTL and outline with placement blockages under the supply stack columns,
tighter tree clusters, a 35 ps hold margin, 75% slew repair and the ECO in the router's
session; record ``007_stack_blockages_and_eco.rst``. (11) After the tree's repair, 249
endpoints left for want of setup slack. (12) At FF on the global-route estimate, the worst
endpoint (``make hold-paths HOLD_STAGE=5_1_grt``). (13) Read by the ECO on the router's
database, extracted, before its edits; the ECO's route then rerouted the whole design with 0
violations. (14) Router violations, drc and lvs; lvs passed on the refill of commit fd2fbc9
(the first sign-off of run 7 failed lvs on 4,488 n-wells without a tap). Sign-off: routing,
drc, lvs, equiv, rtl, structure, gatesim and ir pass; slack, clocks and electrical open.
Excerpt ``007_signoff_excerpt.txt``.

Run 7, fenced trial: run 7's netlist and floorplan placed again, with the bus fences of
``flow/bus_regions.tcl`` and ``flow/bus_release.tcl`` and the routing limits of
``flow/bus_layers.tcl``, through the tree stage and a global route from placement on 4 threads.
It was neither routed in detail nor signed off and has no row above. Its placed lengths, layer
estimates and tree figures are in the Bus plan document (Holding the stations, and Placement
against the plan): 1 length row of the bus report out of its range against 10 in run 7,
setup +12.1 ps and hold -9.3 ps after the tree's repair.

Run 8: run 7's synthesis and floorplan with the tree mended as it is built (macros on sibling
buffers, flops off branch nets, slow leaves split, late port registers moved) and the tree
builder's own clusters; record ``008_tree_fixes.rst``. (15) Placement is byte for byte run 7's.
(16) No hold repair on the global routes; hold is left to the ECO (154 endpoints below 0,
338 below 15 ps). Its first passes ran on the fenced placement, whose tree did not route
globally (over 20 and 30 extra iterations); they have no rows. Two other repairs of the global
routes were tried on the same tree (the record's Global route section): at a 35 ps hold
margin the incremental route did not finish in 75 minutes, at 25 ps setup fell to -144.0 ps.
(17) Read by the ECO of the router's session on the routed database's extracted parasitics,
before its 591 delay cells; the ECO's route then ended with 0 violations.
(18) ``make signoff`` on run 8's final database (excerpt ``008_signoff_excerpt.txt``): every
check of the signoff command passed but slack (setup at SS, 53 endpoints of the issue register,
where the ECO's delay cells sit on setup paths), and electrical and clocks failed only on their
stale pending rows; the project's own checks passed but for the bus report (16 misses).

Run 9: run 8's routed database, fill, and the threshold-voltage ECO of ``flow/eco_vt.tcl``
(commit b53a827); record ``009_vt_eco.rst``. (19) The ECO's own timing at SS (setup) and FF
(hold) after 24 swaps to SLVT, on the same extraction as sign-off's. A first trial of the stage
wrote the database from the session that had extracted it, and its sign-off failed drc (the
extractor had rewritten the wires); it has no row. (20) ``make signoff SIGNOFF_ARGS="-j 12
--record"``: SIGNOFF PASS, 28 checks passed; the project's own checks passed but for the bus
report (16 misses). Excerpt ``009_signoff_excerpt.txt``.

Run 10: run 8's routed database, fill, and the threshold-voltage ECO of commit 4498192, which
leaves every cell that drives a clock net alone; record ``010_vt_eco_clock_cells.rst``. (21) The
ECO's own timing at SS (setup) and FF (hold) after 55 swaps to SLVT. (22) ``make signoff
SIGNOFF_ARGS="-j 6 --record"``: SIGNOFF PASS, 28 checks passed; the project's own checks passed
but for the bus report (the same 16 misses). Excerpt ``010_signoff_excerpt.txt``.

Run 11: run 7's synthesis and floorplan with the bus registers seated at their planned boxes
for global placement (``flow/bus_regions.tcl``, ``flow/bus_release.tcl``), without the bus
layer settings; its trials a and b, which did not place or route globally, are in the Bus plan
document (Holding the stations) and have no rows. Its global route row is the one that run 13
repeated from the same inputs, with the same 1,525,057 um of wire. (23) The build machine was lost during the
router's iteration 1 (32,873 violations after iteration 0, 41.8 GB resident); no database of
the route was kept.

Run 12: the flow of run 10 (commit c20cf20) rebuilt from an empty build folder on a new
machine, to global route; every figure equals run 8's (record ``013_seats_and_bus_layers.rst``,
Runs 11 and 12). It was not routed in detail.

Run 13: run 11's flow rebuilt from an empty build folder, with the bus layer settings of
``flow/bus_layers.tcl`` before global routing; record ``013_seats_and_bus_layers.rst``. Its
placement, tree and first global route (without the layer settings) repeat run 11's figures.
(24) After 19 extra iterations; the global route without the layer settings, from the same
tree, cleared after 3 and is compared in the record. (25) Read by the ECO of the router's
session on the extracted routes, before its 109 delay cells; the router and the ECO's route
both left 9 violations at three cells. (26) The threshold-voltage ECO's own timing at SS
(setup) and FF (hold), after 12 swaps. Its final report was stopped for run 14.

Run 14: run 13's routed database with the repair of the router's last violations in the fill
stage (``flow/drc_repair.tcl``, commit f22e8bd: the three cells at the violations mirrored in
their sites, their nets routed again, 0 violations after the router's iteration 3); record
``013_seats_and_bus_layers.rst``. (27) The threshold-voltage ECO's own timing after 12 swaps,
and the repair's router. (28) ``make signoff SIGNOFF_ARGS="-j 8 --record"``: SIGNOFF FAIL, 25
checks passed; electrical failed on 3 leaf-buffer inputs of one gated clock net (0.3411 ns at
SS against 0.32 ns) and clocks on 3 port registers under that net (91.9 ps from the mean
arrival against 55.5 ps); drc, lvs and routing passed. The project's bus report on the same
database misses its plan in 4 rows (excerpt ``014_bus_report_excerpt.txt``); the other project
checks were not run on it. ``runs/signoff.csv`` keeps run 10's figures.

Run 15: run 13's routed database with the fill stage of commit fb62fbc, whose repair also gave
the clock net of run 14's slew and skew misses a rule of double width and spacing; record
``013_seats_and_bus_layers.rst``. (29) The repair's router left 139 violations, 138 of them
``Rect Only`` on the widened net; the run was stopped and the repair left out of the flow.

Run 16: run 13's routed database with the fill stage of commits ccc3ec7 and 2048df6, whose
repair moves the level-3 buffer of entry 2's gated tree toward its leaves, with 43 hold delay
cells; record ``016_level_net_buffers.rst``. (30) The threshold-voltage ECO's own timing after 12
swaps, and the repair's router (389, 198, 196, 0). ``make report-clock`` failed on port registers
of entries 0 and 5 (62.9 ps at SS); sign-off was stopped after 13 checks.

Run 17: the same with the flow of commit a74e21f, which moves the level-3 buffers of all seven
entries (329 hold delay cells); record ``016_level_net_buffers.rst``. (31) As (30); the router
read 1,610, 225, 216 and 0. (32) ``make signoff SIGNOFF_ARGS="-j 8 --record"``: SIGNOFF PASS, 28
checks passed (excerpt ``017_signoff_excerpt.txt``); the bus report misses 4 rows.

Run 17, bus report again: ``make bus-report`` on run 17's final database with the report of
commit 4e49169, which reads the parasitics before the constraints (excerpt
``017_bus_report_excerpt.txt``): 3 misses, the layer rows; pins to R from +22.9 ps (the earlier
-1.2 ps was a fault of the report); record ``018_bus_layer_repair.rst``.

Run 18: run 13's routed database with the fill stage of commit 41197e7, whose repair also moves
the long M3 and M4 guides of bus nets below 60% on M5 to M7 two layers up; record
``018_bus_layer_repair.rst``. (33) The threshold-voltage ECO's own timing after 12 swaps, and
the repair's router (2,203, 230, 216, 0); fill stage peak 45.4 GiB. ``make bus-report``: BUS
REPORT PASS, 0 misses (excerpt ``018_bus_report_excerpt.txt``). (34) ``make signoff
SIGNOFF_ARGS="-j 8 --record"``: SIGNOFF PASS, 28 checks passed, and every project check in the
target passed, the bus report among them (excerpt ``018_signoff_excerpt.txt``);
``runs/signoff.csv`` holds run 18's figures.

Run 19: run 13's placement with the flow of commit 2319654, whose tree stage moves the drivers
of level nets over 200 ps on an M3 clock estimate toward their loads (9 nets, to 117 to 128 ps),
and whose routing ECOs count untouched nets by wire geometry; record ``019_tree_level_nets.rst``.
(35) After 13 extra iterations (run 13: 19), 1,553,402 um of wire. (36) Read by the ECO of the
router's session on the extracted routes, before its 65 delay cells and 9 resized cells (after
them +9.0 ps and +10.4 ps); the router and the ECO's route both left 7 violations; stage peak
48.3 GB. (37) The threshold-voltage ECO's own timing at SS (setup) and FF (hold) after 2 swaps
(-3.2 ps before them), and the fill stage's repair router (805, 224, 226, 0); its clock slew
repair found no level net over 200 ps (run 18: 7); fill stage 54.2 min, peak 46.2 GB.
(38) ``make signoff SIGNOFF_ARGS="-j 8 --record"``: SIGNOFF FAIL, 27 checks passed, electrical
failed on 81 load pins of one net (0.4369 ns at SS); every project check in the target passed
(excerpt ``019_signoff_excerpt.txt``). ``runs/signoff.csv`` keeps run 18's figures.

Run 20: the RTL of commit dc6b83d from an empty build folder, with the head flow; record
``020_rtl_fixes.rst``. (39) Liberty area of 103,283 cells. (40) Not repaired on the global
routes; read on placement parasitics in a probe session on ``5_1_grt.odb`` (worst setup at the
return buffer's free bitmap with 126 ps of clock skew against it, worst hold at the issue
register from the park queue). (41) Kept with ``-allow_congestion`` after 30 extra iterations,
48 of it in the south-west corner. (42) Read by the ECO of the router's session on the
extracted routes, before its 1,288 delay cells and 36 resized cells (after them +8.0 ps and
-18.8 ps on the parasitics before them); the router and the ECO's route both left 5
violations; stage 1 h 54 min, peak 48.0 GB. (43) The threshold-voltage ECO's own timing at SS
(setup) and FF (hold) after 19 swaps (-37.2 ps before them); the fill stage's data slew repair
split 89 nets (worst 668.9 ps), its clock slew repair moved 1 level net with 92 delay cells, and
its repair router went from 3,477 violations to 0; fill stage 55.4 min, peak 47.9 GB.
(44) ``make signoff SIGNOFF_ARGS="-j 12 --record"``: SIGNOFF FAIL, 25 checks passed; slack
failed hold at FF (17 endpoints), electrical failed slew (90 pins at SS, worst 0.4882 ns) and
clocks failed port skew (57.0 ps at SS, 70.0 ps at FF against 55.55 ps); scan shift and the
four-state check passed (excerpt ``020_signoff_excerpt.txt``). ``runs/signoff.csv`` keeps run
18's figures.

Run 21: run 20's routed database through the fill stage of commit e17e4ec; record
``021_fill_repairs.rst``. (45) The threshold-voltage ECO's own timing at SS (setup) and FF
(hold) after 39 swaps (-37.9 ps before them); the fill stage's clock slew repair moved 2 level
nets (one driving the W queue's gates), its hold repair put 57 delay cells on 39 endpoints, its
data slew repair buffered 89 nets beside their drivers, and its repair router, called again
after ``DRT-1231``, left 253 violations of its own report; fill stage 1 h 15 min, peak 48.5 GB.
(46) ``make signoff SIGNOFF_ARGS="-j 12 --record"``: SIGNOFF FAIL, 25 checks passed; slack
failed hold at FF (8 scan inputs behind the data slew repair's buffers) and TT (2), electrical
failed only on run 20's pending slew row (worst slew 0.3177 ns), clocks stayed open at SS (58.5
ps, the R channel's register); drc (0 from KLayout) and routing passed; scan shift and the
four-state check passed, the bus report missed one segment at 37% (excerpt
``021_signoff_excerpt.txt``). ``runs/signoff.csv`` keeps run 18's figures.

Run 22 has no row: it was a start of the fill stage at commit a4214f7 that did not finish
(``DRT-1231`` twice, then the session ended; record ``023_fill_port_skew.rst``).

Run 23: run 20's routed database through the fill stage of commit 7077fd3; record
``023_fill_port_skew.rst``. (47) The threshold-voltage ECO's own timing at SS (setup) and FF
(hold) after 36 swaps (-37.8 ps before them); the fill stage's clock slew repair moved 4 level
nets (the W queue's two as in run 21, and the read and intake gates' for their port registers),
its hold repair (after the data slew repair) put 62 delay cells on 44 endpoints, and its repair
router went from 3,409 violations to 0 with no ``DRT-1231``; fill stage 47 min 30 s, peak 48.0
GB. (48) ``make signoff SIGNOFF_ARGS="-j 12 --record"``: SIGNOFF FAIL, 26 checks passed; slack
failed hold at FF (4 endpoints, -9.7 ps), electrical failed slew at SS (3 pins, 0.3555 ns);
clocks, drc and routing passed; scan shift, four-state, utilization, Vt mix, port-register skew
and the bus report passed (excerpt ``023_signoff_excerpt.txt``). ``runs/signoff.csv`` keeps run
18's figures.

Run 24: run 23's filled database through the hold ECO of commit b44ce19; record
``024_hold_eco.rst``. (49) Sign-off's own timing (the stage reads the flow's corners only; its
hold repair left every endpoint at 11.5 ps or more on its reading): the ECO split 5 nets over 300
ps of slew and put 18 delay cells on 19 endpoints, and its route went from 253 violations to 0
with no ``DRT-1231``; stage 1 h 26 min with a pause of 35 minutes, peak 47.8 GB. (50) ``make
signoff SIGNOFF_ARGS="-j 12 --record"``: SIGNOFF PASS, 28 checks passed; hold +10.3 ps at FF,
setup +5.0 ps at SS, port registers within 38.4 ps; scan shift, four-state, utilization, Vt mix
and port-register skew passed, and the bus report missed one segment of the line station to row
1 at 46% (excerpt ``024_signoff_excerpt.txt``).

Run 25: run 23's filled database through the hold ECO of commit d72676b, which also runs the bus
layer repair; record ``025_hold_eco_bus.rst``. (51) Sign-off's own timing: the same data slew and
hold edits as run 24, and the bus layer repair moved 8 guide runs of 4 nets; its route went from
235 violations to 0 with no ``DRT-1231``; stage 43 min 31 s, peak 47.5 GB. (52) ``make signoff
SIGNOFF_ARGS="-j 12 --record"``: SIGNOFF PASS, 28 checks passed, and every project check in the
target passed (the bus report with 0 misses); the target exited 0 (excerpt
``025_signoff_excerpt.txt``). ``runs/signoff.csv`` holds run 25's figures.

Release 1.0: ``signoff run signoff/moquegua_mct.toml --release`` on run 9's build, beside the
writing of these records (excerpt ``010_release_excerpt.txt``): SIGNOFF PASS, 29 checks passed,
the record check among them (the 19 figures of ``runs/signoff.csv`` compared); not applicable:
frozen, antenna, rebuilt, levels, faults. Run 9's record holds the release's figures. That excerpt was numbered before run 10 existed: it belongs to run 9.

