Run 19: slow level nets mended as the tree is built, and the ECOs' wire count
==============================================================================

Run 19 starts from run 13's placement (``3_place.odb``, copied with the stage digests into a new
build folder) and rebuilds the tree and every later stage with the flow of commit 2319654. That
commit moves the drivers of slow level nets of the clock tree toward their loads in the tree
stage (``flow/clock_repair.tcl``), where runs 16 to 18 moved them on the routed database in the
fill stage, and it counts the routing ECOs' untouched nets by their wire geometry
(``flow/wire_geometry.tcl``). Every stage ran on 8 threads.

The level nets: cause
---------------------

Runs 14 to 18 read 216 to 341 ps of slew at the routed extraction on the leaf-buffer inputs of
the level-3 nets of the park queue's seven gated trees. The tree builder leaves all seven
level-3 buffers at about (70, 67) um, with their 15 leaf buffers around (18 to 28, 16 to 21) um.
The tree stage estimates clock wires on M5, which read those nets at 185 to 207 ps, while the
router puts them on M4 and below. An estimate with clock wires on M3 reads them at 305 to 347 ps
on run 13's tree, matched run 14's extraction of entry 2's net, and reads no other level net over
202 ps (a probe of run 13's ``4_cts.odb``, 321 level nets). The fill stage's repair
(``flow/clock_slew_repair.tcl``) closed clock slew and port skew in runs 17 and 18, but only
after routing.

The fix
-------

After the leaf split, the tree stage now reads every level net (a tree buffer driving tree
buffers only) on the M3 estimate. A net whose worst load pin is over ``CTS_LEVEL_SLEW`` (200 ps)
has its driver moved along the line to its loads' centroid, in steps of a twentieth, to the
first point where the net and the driver's input net both read at most
``CTS_LEVEL_SLEW_TARGET`` (130 ps). The moves are legalized with the rest of the stage, and the
port-register step and timing repair that follow see their clock shift. The fill stage's repair
stays in the flow and reads the routed extraction again. From run 19's tree stage log::

  321 level nets of the tree, worst load pin 346.8 ps on the M3 estimate; 9 over 200 ps
    clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[0\].gated_clk: 346.8 ps, moved 0.65 of the way from (70.3, 67.8) to (36.4, 35.9) um toward its loads, now 120.7 ps
    wire27708: 201.6 ps, moved 0.45 of the way from (123.0, 180.1) to (117.7, 214.8) um toward its loads, now 125.3 ps
  Port registers: 2490, worst 23.3 ps off the mean arrival of 424.7 ps at SS; 0 moved

The seven park-queue buffers moved 0.55 to 0.65 of the way and read 116.7 to 128.3 ps; the two
others are ``wire27708`` on the load-ID side and the tail gate of the W queue's entry 0.

========================================  ====================  ====================
Tree and global route                     Run 13                Run 19
========================================  ====================  ====================
Worst level net, M3 estimate              346.8 ps              194.3 ps
Level nets over 200 ps, M3 estimate       9                     0
Port registers off the mean, SS           24.6 ps               23.3 ps
Tree stage setup / hold after repair      +10.4 / +15.0 ps      +12.9 / +15.7 ps
Hold delay cells of the tree stage        669 + 1,416           639 + 1,299
Tree stage time, peak memory              13.5 min, 2.7 GB      16.5 min, 2.7 GB
Extra global route iterations             19                    13
Global route wire                         1,561,562 um          1,553,402 um
Setup after the global route's repair     +21.0 ps              +20.3 ps
Global route time, peak memory            28.0 min, 4.7 GB      22.1 min, 4.6 GB
========================================  ====================  ====================

The level-net figures of run 19 are from the same probe on run 19's ``4_cts.odb``.

Detailed route and the ECO
--------------------------

The router (8 threads, stopped after iteration 5 as configured) went from 34,885 violations
after iteration 0 (run 13: 34,826) to 3,275, 2,252, 38 and 7, and its last iteration left the
same 7. The ECO of the router's session read the extracted routes::

  worst slack max -33.7
  worst slack min -1.5
  7 violations left by the router; 6 signal nets in them to route again
  70 endpoints within the hold margin of 15 ps, 51 within the setup margin of 8 ps
  Hold: 65 delay cells, 0 of them ahead of the endpoint on its path; 6 endpoints left without one for want of setup slack or a pin, 0 still inside the margin
  [INFO RSZ-0051] Resized 9 instances: 1 up, 0 up match, 0 down, 8 VT
  7 violations left by the ECO's router (report 5_2_eco_drc.rpt)
  After the ECO (parasitics of the routed database before it):
  worst slack max 9.0
  worst slack min 10.4

========================================  ====================  ====================
Detailed route                            Run 13                Run 19
========================================  ====================  ====================
Violations after iterations 0 to 5        34,826 ... 30, 9, 9   34,885 ... 38, 7, 7
Setup / hold on the extraction            -16.9 / -16.7 ps      -33.7 / -1.5 ps
ECO delay cells                           109                   65
Setup / hold after the ECO                +9.8 / +12.0 ps       +9.0 / +10.4 ps
Stage time, peak memory                   2 h 0 min, 47.6 GB    2 h 13 min, 48.3 GB
========================================  ====================  ====================

Hold on the routed wires improved by 15 ps and the ECO needed 40% fewer delay cells, while setup
before the ECO's repair read 17 ps worse. The stage's peak of 48.3 GB (the ECO's route) is about
46 GiB of the machine's 47 GiB, with nothing else running.

Fill stage and the threshold-voltage ECO
----------------------------------------

The fill stage's clock slew repair reads the routed extraction of every clock net. On run 19
it found nothing to move, where run 18's found the seven park-queue nets at 216 to 341 ps::

  Clock slew: 0 level nets of the tree over 200 ps at any corner (worst load pin of any clock net 194.0 ps)
  DRC repair: 4 cells mirrored, 0 nets of the clock slew repair, 16 nets to route again
  Bus layer repair: 198 runs of 65 nets moved up, 39 nets of the list no longer in the database; worst share 19% before, about 58% expected
  DRC repair: 0 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 131761 with their wires as before, 206 changed by the router

The worst segment that the bus layer repair expects (about 58%) is below the bus report's 60%
on M5 to M7, so the bus report may miss one row. The 39 listed nets that were no longer in the
database were not traced.

========================================  ====================  ====================
Fill stage and threshold-voltage ECO      Run 18                Run 19
========================================  ====================  ====================
Level nets over 200 ps, routed            7 (worst 341.1 ps)    0 (194.0 ps)
Clock slew repair delay cells             329                   0
Repair router, iterations 0 to 3          2,203, 230, 216, 0    805, 224, 226, 0
Untouched nets kept, as printed           87 (faulty count)     131,761 of 131,967
Setup at SS before the swaps              not recorded here     -3.2 ps
SLVT swaps                                12                    2
Setup at SS / hold at FF after them       +7.6 / +10.7 ps       +5.0 / +8.4 ps
TT setup / hold                           +173.9 / +26.6 ps     +168.3 / +25.9 ps
Fill stage time, peak memory              61.5 min, 47.6 GB     54.2 min, 46.2 GB
========================================  ====================  ====================

Run 18's TT figures are from its sign-off; run 19's are the threshold-voltage ECO's own.
The fill stage's count now uses the geometric signature, and takes it in a session that reads
the extraction from a file, so it counts as the database dumps do.

Sign-off: signal slew on one net
--------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` on run 19 fails electrical on the 102 loads of one
data net (``SIGNOFF FAIL moquegua_mct (not signed off): 27 passed; failed: electrical``, excerpt
``019_signoff_excerpt.txt``)::

  FAIL  electrical   7 of 13 items passed, 1257 s
          fail slew/func/SS: 81 pins over; worst _100851_/A 0.4369 ns (at most 0.32), _100847_/A 0.4369 ns (at most 0.32)
          fail slew/func/FF: 81 pins over; worst _100851_/A 0.4677 ns (at most 0.32), _100847_/A 0.4677 ns (at most 0.32)

The net is ``net25301``, driven by ``place25303``, a buffer of placement's repair that feeds 102
NAND2 and OA21 inputs of the W queue's head selection (the router warns of it as DRT-0120 in
both builds). Both runs share its netlist and loads (98.3 fF in all, 21.8 fF of it wire on
sign-off's SS extraction). Timed on sign-off's SS parasitics in a probe session:

========================================  ====================  ====================
``net25301`` at SS                        Run 18                Run 19
========================================  ====================  ====================
Driver, place                             BUFx10, (33, 298) um  BUFx12, (34, 293) um
Slew at the driver's output               112.6 ps              54.5 ps
Wire delay to ``_100851_/A``              53.5 ps               137.9 ps
Slew at ``_100851_/A``                    188.0 ps              417.8 ps
========================================  ====================  ====================

The slew is the wire's: run 19's route reaches the far loads through about 2.5 times the
resistance of run 18's, with the same wire capacitance. The router session's ECO found the net
at 350.3 ps and upsized its driver from BUFx10 to BUFx12, which sharpened the driver's edge but
could not mend the wire, and its route of the net read worse afterwards. The fix is to split
such a net rather than upsize its driver (a second buffer on the far loads in the ECO, or a
fanout limit on placement's repair); neither was run, because a rerun of the route stage,
fill and sign-off takes about 4.5 hours. Run 18 therefore stays the signed-off run.

Every other check of the sign-off command passed, and so did the project's own checks in the
same target (scan shift through 16 chains, four-state, utilization, Vt mix, port-register skew
and the bus report with 0 misses, worst M5 to M7 share 58%).

========================================  ====================  ====================
Sign-off                                  Run 18                Run 19
========================================  ====================  ====================
Result                                    PASS, 28 checks       FAIL, 27 passed
Setup at SS (TT, FF)                      +7.6 (+173.9,         +5.0 (+167.1,
                                          +247.0) ps            +249.0) ps
Hold at FF (SS, TT)                       +10.7 (+41.4,         +8.4 (+38.3,
                                          +26.6) ps             +25.0) ps
Flop clock-pin slew at TT                 56.1 ps               53.3 ps
Port registers off the mean, SS           44.8 ps               55.0 ps (limit 55.5)
Signal slew at SS                         0.3157 ns             0.4369 ns (fail)
Static IR drop VDD / VSS                  2.42% / 2.43%         2.45% / 2.41%
Power, workload activity                  125.8 mW              125.7 mW
Cells, utilization                        131,857, 66.2%        131,140, 66.1%
========================================  ====================  ====================

Moving the level-3 buffers at the tree left less room on the port-register window: the worst
port register (``u_issue.input_q[87]``) is 55.0 ps after the mean at SS, 0.5 ps inside the
limit, where run 18 read 44.8 ps. Why it moved was not read.

The ECOs' count of untouched nets
---------------------------------

Until run 18 the router session's ECO and the fill stage's repair reported that the router had
rewritten nearly every net they did not touch (run 18: 87 kept, 131,948 changed). Their
signature of a wire was its number of entries, its number of shapes and ``dbWire getLength``.
In Tcl, ``getLength`` returns a new pointer (``_..._p_uint64_t``) at every call: on run 13's
``5_2_route_drt.odb`` two signatures of each of the first 2,001 nets, taken one after the other,
differed every time. The 87 nets that passed had no wire. The new signature is the sorted list of
the wire's points (with their layers) and vias. A separate dump of every net's points and vias
in OpenROAD's Python, on the same databases, agreed with it on all 132,327 nets, and each
signature matched itself on every net. Counted that way:

========================================  ===============  ===============  ===============
Route                                     Nets before      Same geometry    Changed
========================================  ===============  ===============  ===============
Run 13, router session ECO                132,327          130,891          1,436
Run 18, fill stage repair                 132,436          131,919          517
Run 19, router session ECO                131,983          131,577          406
========================================  ===============  ===============  ===============

Run 19's ECO, with the new signature, still printed ``Untouched nets: 87 with their wires as
before, 131789 changed by the router``, while the dump of its databases before and after the ECO
(``5_2_route_drt.odb``, ``5_2_route.odb``) gives the row above. The ECO took its signatures after
extracting the routed wires in the same session, and run 9's record shows that the extraction
rewrites the wires there. Commit dc93b01 takes them before the extraction. That change has not
been run, and that the extraction alone explains the difference was inferred, not tested.

These counts take in the touched nets too: the ECO's 109 delay cells and its rerouted nets, and
the repair's 71 bus nets, moved clock nets and 329 delay cells. Each route still costs a whole
detailed route in time, since the router starts from the global routes of all nets.
