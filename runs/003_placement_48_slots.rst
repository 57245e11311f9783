Run 3: placement at 48 slots on the derived outline
===================================================

The RTL of commit 3256ff3 (request pool, slot carried in the context entry, shortened
scoreboard update and release pick) was synthesized at 48 slots and placed on the outline
derived from run 1 at 56%: a die of 159.4 x 318.8 um with a 2 um pin margin outside the core.
Scan flops, clock gates, 5% derates and the 33 ps setup uncertainty are in, at the SS corner,
on an ideal clock.

======================================= =============================== ==================
Figure                                  Run 2 (64 slots, 147 x 294 um)  Run 3
======================================= =============================== ==================
Cells at synthesis                      128,313                         103,257
Flops                                   20,437                          19,991
Area at synthesis with macros (um2)     29,040                          26,744
Starting utilization                    70.8%                           55.3%
Placed utilization                      75.5%                           58.8%
Setup WNS / TNS                         -395.4 / -4,394 ps              -19.6 / -19.6 ps
Failing endpoints                       118                             1
Hold WNS (ideal clock)                  -9.4 ps                         -9.6 ps
Global placement overflow               5.7% of the tiles               2.4% of the tiles
SLVT share                              0.0%                            0.0% (12 cells)
Time on 8 threads                       51 min                          30 min
======================================= =============================== ==================

The one failing endpoint is the release pick::

  Startpoint: u_scoreboard.pending_q[25]
  Endpoint:   u_scoreboard.release_kind
  slack (VIOLATED)                                   -19.6

It runs through the round-robin search over the 48 pending bits and the one-hot select of the
slot's kind, 13 logic cells and 6 placement buffers. The intake lookup of run 2, at -395 ps, is
gone, and so is the decrement-token compare. WNS is within 5% of the period, and the last
picosecond is left to timing repair after the clock tree, where SLVT is still unused.

All placement gates and the floorplan and scan target check pass: every macro pair faces
across an 18.3 um pin channel, the supply straps run on M8 and M9 only with stacks hung from
M9, the pins sit on their edges and over their slices, and the 16 chains hold 19,991 flops
and differ by at most one flop.

Not run: clock tree, routing and hold at the FF corner.

Source: ``reports/asap7/moquegua_mct/base/place_timing.txt``, ``logs/.../check_floorplan.log``
and the stage logs of ``make place`` on commit 3256ff3.
