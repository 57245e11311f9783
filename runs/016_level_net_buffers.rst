Runs 16 and 17: the slow level nets of the park queue's gated trees
====================================================================

Both runs start from run 13's routed database (``5_2_route.odb``, the router's session with its
ECO) and redo only the fill stage, the threshold-voltage ECO and the final database, with the
fill stage's repair of ``flow/clock_slew_repair.tcl`` in place of run 15's wide-wire rule.

The cause
---------

Run 14 failed sign-off's electrical check on 3 leaf-buffer inputs of
``clknet_3_2__leaf_u_issue.u_park_queue.g_entry[2].gated_clk`` (0.3411 ns at SS against
0.32 ns) and its clocks check on 3 port registers under that net (91.9 ps from the mean arrival
against 55.5 ps). Reading the tree of that gated clock in run 14's final database:

- The tree builder builds each park-queue entry's gated tree as an H-tree whose level buffers
  all stand near x = 70 and 88 um. The level-3 buffer ``clkbuf_3_2__f`` of entry 2 stands at
  (70.3, 66.4) um and drives 15 leaf buffers at x 2 to 50 um and y 4 to 28 um, while the
  level-3 buffer ``clkbuf_3_1__f`` at (31.4, 30.5) um drives leaves beside them. The position is
  the tree builder's: it is the same in ``4_1_cts.odb``.
- Every entry's tree has the same level-3 net. On run 16's final extraction those of entries 0,
  1, 3, 4, 5 and 6 read 211 to 248 ps at their worst load pin (under the 300 ps that the first
  repair looked for), and the port registers under them are the west edge's latest.
- The tree stage estimates clock wires on M5 (``flow/clock.tcl``). On that estimate entry 2's
  level-3 net reads 191.0 ps of slew at its worst leaf input, against 341.1 ps extracted. With
  clock wires on M3 the estimate reads 475.7 ps of arrival and 307.6 ps of slew there, against
  474.4 and 341.1 ps extracted, so the router's layers for that net (108 um of its 247 um on M4,
  the rest lower) behave like M3 and not M5. The tree stage's own slew and port-register
  repairs therefore saw nothing to mend.

These figures come from trial sessions on run 14's final database (``6_final.odb`` with the
flow's ``6_final.spef``, SS Liberty), which are not part of the flow.

The fix
-------

The fill stage's repair (``flow/clock_slew_repair.tcl``, sourced by ``flow/drc_repair.tcl``
inside its incremental global route) reads the routed database's extraction and, for each level
net of the tree over ``CLOCK_SLEW_LIMIT``, moves its driving buffer along the line to its loads'
centroid, to the first twentieth of the way where the worst load slew, on the M3 estimate scaled
by the extraction's ratio at the old place, is at most ``CLOCK_SLEW_TARGET`` (100 ps). The
subtree's registers then clock earlier by a predicted shift: setup into them must allow it, and
every hold endpoint that they launch to outside the subtree gets delay cells on the first pin
after the launching register until its hold slack on the extraction, before the move, is at
least the shift plus ``CLOCK_SLEW_HOLD_MARGIN`` (20 ps). The moved buffers and the delay cells
are legalized with every other cell locked, and their nets are routed again with the DRC
repair's.

A trial on run 14's database of moving entry 2's buffer to four points along that line, read on
the estimate, shifted every one of the subtree's 121 registers by the same amount within 0.6 ps
(at SS and FF alike), and put the worst hold path that the subtree launches outside it at 40.3
ps at FF on the extraction (a scan hop into entry 3); so a shift large enough for the port window
needs hold cells.

Run 16: entry 2's level-3 buffer
--------------------------------

Flow of commits ccc3ec7 and 2048df6 (``CLOCK_SLEW_LIMIT`` 300 ps). The first start stopped after
26 s on a Tcl error (the extraction's path was not a global, and the flow sources hook scripts
inside a procedure); 2048df6 fixed it. The fill stage's log::

  Clock slew: clknet_3_2__leaf_u_issue.u_park_queue.g_entry\[2\].gated_clk, 16 pins, worst load pin 341.1 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[2\].gated_clk at (70.3, 66.4) um, loads' centroid (27.9, 17.2) um; worst load slew 341.1 ps extracted, 321.7 ps estimated on M3
  Clock slew: 41 endpoints outside the subtree of clknet_3_2__leaf_u_issue.u_park_queue.g_entry\[2\].gated_clk with hold slack under 81.9 ps (shift 61.9 ps plus margin 20.0 ps)
  Clock slew: 43 delay cells on 41 endpoints; 0 endpoints still under the shift plus the margin, 0 under the shift
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[2\].gated_clk moved to (40.2, 32.7) um (asked (40.6, 31.9) um), predicted worst load slew 99.2 ps, register clock shift -61.9 ps
  DRC repair: 3 cells mirrored, 82 nets of the clock slew repair, 97 nets to route again
  DRC repair: 0 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 87 with their wires as before, 132295 changed by the router

The router read 389, 198, 196 and 0 violations after iterations 0 to 3 (run 14: 290, 192, 192,
0). The fill stage took 55.3 minutes at a peak of 47.4 GB (run 14: 42.2 minutes, 44.8 GB), which
is the whole of the machine's memory. The threshold-voltage ECO read -17.2 ps of setup at SS on
6 endpoints and swapped 12 cells, leaving setup +7.6 ps at SS and hold +40.2 ps at SS, +26.5 at
TT and +12.7 at FF (its own timing), the same as run 14.

On the flow's final extraction, entry 2's port register ``g_entry[2].data[1]`` is clocked at
479.1 ps at SS against 528.5 ps in run 14: 49.4 ps earlier, four fifths of the predicted 61.9
ps, and its level-3 net is no longer among the clock nets over 150 ps. ``make report-clock`` on
run 16's final database::

  slow   flops                 19991    340.6    401.3    473.3    132.7
  slow   south    1199       1199    -21.4     42.5     42.5     PASS
  slow   north    1262       1253    -33.8      6.0     33.8     PASS
  slow   west      109         70    -24.2     62.9     62.9     FAIL
         furthest: u_issue.u_park_queue.g_entry[5].data[4]$_DFF_P_/CLK at +62.9 ps
  fast   west      109         70    -22.8     62.1     62.1     FAIL
         furthest: u_issue.u_park_queue.g_entry[0].data[6]$_DFF_P_/CLK at +62.1 ps

Both registers hang on their own entry's level-3 net, from a buffer at (69.4, 67.8) and (70.3,
67.8) um to leaves at x = 2.2 um. Run 14's report named only its worst register, so whether
these two were already over 55.5 ps there was not read. ``make signoff SIGNOFF_ARGS="-j 8
--record"`` was started on run 16 and stopped after 13 checks (lock, size, structure, design,
bench, equiv, grid, coverage, placement and crossings passed; rebuilt, frozen and antenna not
applicable), to free the machine for run 17, since the project's clock report, which reads the
port window as sign-off does, already failed.

Run 17: every entry's level-3 buffer
------------------------------------

Flow of commit a74e21f: the repair takes every level net of the tree over 200 ps on the routed
database's extraction, steps all of them on one estimate, and checks setup into each moved
subtree against its shift. The fill stage's log (the per-step and per-endpoint lines left out)::

  Clock slew: clknet_7_106__leaf_clk_regs, 10 pins, worst load pin 213.9 ps, not a level net of the tree and left as it is
  Clock slew: 7 level nets of the tree over 200 ps at any corner (worst load pin of any clock net 341.1 ps)
  Clock slew: 329 delay cells on 322 endpoints; 0 endpoints still under the shift plus the margin, 0 under the shift
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[6\].gated_clk moved to (47.5, 44.8) um (asked (47.5, 44.6) um), predicted worst load slew 99.0 ps, register clock shift -38.0 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[5\].gated_clk moved to (40.8, 38.1) um (asked (40.5, 38.3) um), predicted worst load slew 90.7 ps, register clock shift -43.3 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[4\].gated_clk moved to (43.3, 41.0) um (asked (43.0, 40.9) um), predicted worst load slew 96.1 ps, register clock shift -39.2 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[3\].gated_clk moved to (44.1, 39.4) um (asked (43.7, 39.4) um), predicted worst load slew 97.2 ps, register clock shift -44.8 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[2\].gated_clk moved to (40.2, 32.7) um (asked (40.6, 31.9) um), predicted worst load slew 99.2 ps, register clock shift -61.9 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[1\].gated_clk moved to (45.9, 40.0) um (asked (45.2, 39.8) um), predicted worst load slew 90.9 ps, register clock shift -43.5 ps
  Clock slew: clkbuf_3_2__f_u_issue.u_park_queue.g_entry\[0\].gated_clk moved to (38.4, 38.6) um (asked (39.1, 38.5) um), predicted worst load slew 98.1 ps, register clock shift -45.6 ps
  DRC repair: 3 cells mirrored, 644 nets of the clock slew repair, 659 nets to route again
  DRC repair: 0 violations left by the router (report 5_3_repair_drc.rpt)
  DRC repair: untouched nets: 87 with their wires as before, 132019 changed by the router

Setup into the seven subtrees read 482.8 to 581.1 ps on the extraction before the moves. The
router read 1,610, 225, 216 and 0 violations after iterations 0 to 3. The fill stage took 55.9
minutes at a peak of 48,189,044 KB (46.0 GiB) by the flow's own measure, the most of any stage
so far and the whole of the machine's memory. The threshold-voltage ECO read the same -17.2 ps
at SS on 6 endpoints and swapped 12 cells, leaving setup +7.6 ps at SS, +172.2 at TT and +246.5
at FF, and hold +39.4 ps at SS, +26.4 at TT and +12.7 at FF (its own timing).

``make report-clock`` on run 17's final database::

  slow   flops                 19991    340.6    400.4    472.2    131.6
  slow   south    1199       1199    -20.5     44.7     44.7     PASS
  slow   north    1262       1253    -32.9      7.0     32.9     PASS
  slow   west      109         70    -23.3     44.7     44.7     PASS
  fast   west      109         70    -21.8     41.9     41.9     PASS
  PASS  every port register lies within 55.5 ps of the mean arrival at both corners

``make signoff SIGNOFF_ARGS="-j 8 --record"`` on run 17 (excerpt ``017_signoff_excerpt.txt``)::

  SIGNOFF PASS moquegua_mct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +7.6 ps at SS (TT +173.8, FF +247.1), hold +12.7 ps at FF (SS +39.4,
TT +26.4), port registers at most 44.7 ps from the mean arrival at SS (``u_issue.input_q[87]``;
42.6 at TT, 41.9 at FF), flop clock-pin slew 56.0 ps at TT, worst signal slew 0.3157 ns at SS
(a placement buffer's input; no clock net among the worst), IR drop 2.41% on VDD and 2.43% on
VSS, power 125.8 mW, wire 1,303,068 um, cell area 18,646.8 um2, 131,857 placed cells, 0 router
and drc violations, lvs pass. ``runs/signoff.csv`` now holds these figures (``--record``). The
project's own checks in the same target: scan shift through 16 chains (19,991 flops), the
four-state check (9 outputs), utilization 66.2% (53.6% less the macros) and SLVT 0.71% pass;
``make report-clock`` passes (44.7 ps at SS, 41.9 ps at FF); the bus report misses the same 4
rows as run 14 (three layer shares and one segment at -1.2 ps on its own timing), which stay in
``signoff/pending``.

What is left
------------

- The fix is a repair after routing. At the cause, the tree stage would estimate the gated
  trees' wires on the layers the router gives them (M3 here, not M5) and keep each level buffer
  near its leaves; that needs a rebuild from the tree stage and was not run.
- The fill stage now peaks at 46.0 GiB with 329 delay cells and 7 moved buffers, and its
  router again rewrote the wires of nearly every untouched net (132,019 of about 132,100).
- The hold protection reads new cells' nets without wires (see the script's header); sign-off's
  hold at FF stayed at +12.7 ps, on a path outside the moved subtrees.
