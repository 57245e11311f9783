Run 5: the sign-off fixes of run 4, scan restitched by leaf, and a timing ECO
============================================================================

Run 5 takes the frozen outline again with what the full sign-off run of run 4 called for:
the park-queue reset fix (the one RTL change after the freeze), port buffers on
``scan_out``, scan chains restitched leaf by leaf after the tree, a lower placement
density, a slew margin of 20% and a setup margin of 20 ps, global-route layer adjustments
that move demand off M2 and M3, and an ECO stage after detailed routing. Every stage ran on
8 threads.

Synthesis
---------

103,383 cells and 26,780 um2 of Liberty area with the macros, against run 4's 103,257 and
26,744 um2 (+0.13%). Run 5 kept run 4's outline (158.5 x 317.0 um). By footprint its cells
take 13,846 um2 (run 4: 13,811), which on that outline is a starting utilization of 56.02%;
the floorplan check of a clean checkout's CI run failed on it after run 5 had been placed,
so the outline was derived again, to 158.6 x 317.2 um (55.93%), for the next run.

Placement
---------

At a density of 0.50 (run 4: 0.60) placement took 19 minutes, and the placed design reads
60% of the core (28,782 um2 with the macros). On an ideal clock in the functional
constraints at SS it misses setup by 8.6 ps (run 4 met it by 22.3 ps): the logic is spread
over more of the bands, and the tree stage repairs it.

Clock tree
----------

The first tree of this run hung one ``fakeram_256x64`` clock pin on a net near the root
that fed two clock gates through a long-wire repair buffer, since the leaf search took any
net with no buffer below it for a leaf; ``make report-clock`` showed that macro 200 ps ahead
of the flops at SS. Leaves must now reach a flip-flop's clock pin, and the tree was built
again (8 minutes). The figures below are from that second tree.

The chains were restitched leaf by leaf before repair. Along the 16 chains the clock leaf
changed 14,813 times as stitched at placement and 3,308 times after. Hold repair then found
5,827 endpoints inside the 15 ps margin (run 4: 12,605) and placed 196 cells (run 4: 12,406
and 541 mend cells). It stopped with 245 endpoints inside the margin whose setup slack left
no room for a delay cell on the endpoint, worst -11.5 ps on ``u_issue.issue_data_q`` and
``issue_id_q``, where the short data path and the long select path of the issue mux end on
one pin. Setup after repair: +17.7 ps. The tree stage ends with 113,469 cells (run 4:
119,021).

``make report-clock`` on ``4_cts.odb`` (placement parasitics):

====== ========================= ========= ========= ========= =========
Corner Sinks                     Min (ps)  Mean (ps) Max (ps)  Skew (ps)
====== ========================= ========= ========= ========= =========
SS     19,991 flops              343.9     392.9     442.6     98.7
SS     18 ``fakeram_256x64``     392.3     406.5     419.8     27.5
SS     4 ``fakeregfile_128x64``  415.6     416.2     416.9     1.3
FF     19,991 flops              205.8     237.4     282.9     77.0
FF     18 ``fakeram_256x64``     235.8     246.1     258.3     22.5
====== ========================= ========= ========= ========= =========

Port registers lie within 39.5 ps of the mean arrival (north edge at SS), inside sign-off's
55.5 ps; south 23.5 ps, west 19.8 ps.

Global route
------------

With M2 at 0.60, M3 at 0.45 and M4 to M7 at 0.25 and 0.15, global routing ended after 30
extra iterations with an overflow of 5 in three GCells at the south band's edge (22
minutes). With M3 at 0.40 it routed with no overflow (39 minutes with repair). Usage of
each layer's adjusted capacity: M2 58.6%, M3 58.9%, M4 38.4%, M5 52.5%, M6 10.5%,
M7 18.1%; 1,377,505 um of wire. Repair on the global-route parasitics fixed 222 slew
misses with 536 buffers, resized 7 cells for setup (+21.4 ps against the 20 ps margin) and
placed 931 hold buffers, which took the hold slack to the 15 ps margin.

Detailed route
--------------

The first detailed route ran on the stacks as pdngen drew them and left 55,548 violations
after iteration 0 (52 minutes, 39 GB), against run 4's 68,214; 13,314 of them were M3
shorts, as many as before::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   1915     64  13314     39    215     55    222      7     21      9     34
  eolKeepOut           0   9567      0    665      0    651      0    133      0    101      0      1
  Recheck             34  12182      0   6998      0   1674      0    250      0     22      0      2

Binned at 0.5 um against the strap pairs' 17.16 um pitch, 9,827 of the 9,841 M3 shorts in
run 4's marker file lay in bands under the strap pairs: pdngen's 14-column stacks put a
1.5 um pad on every layer from M3 to M7 at every rail, 0.54 um apart, which no M3 wire
passes. Spreading the logic and moving global routes up did not touch that. The route was
stopped in its iteration 1, and the stacks' via definitions that land on M3 to M7 are now
set to five columns (0.49 um pads) just before the router starts, in a stage of their own,
so that the global route stands. A first try also narrowed the M1-M2 rail vias, which run
the length of each rail; it was stopped within a minute and the rail vias left out.

With the narrowed stacks the same global route gave 40,184 violations after iteration 0
(45 minutes) and 3,557 after iteration 1 (54 minutes, 40.3 GB peak), against 55,548 and
run 4's 21,227; M3 shorts fell from 13,314 to 1,611 after iteration 0 and to 962 after
iteration 1::

  [INFO DRT-0199]   Number of violations = 3557.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0     53      1    962      0      1      1      3      0      0      0      1
  eolKeepOut           0   1005      0     71      0     79      0      6      0      0      0      0
  Metal Spacing      111     40      0    175      0     12      0     19      0      3      0      2

Iteration 2 left 2,425 violations (28 minutes), iteration 3 left 84, and the two guide-tile
iterations 4 and 5 left 50 each, in under a minute each. Forty percent into iteration 6,
the first of the stubborn-tile iterations, the router's memory rose from 39 GB to over
45 GB within two minutes, and the kernel killed it at 49.0 GB resident (47 GB on the
machine), after 2 hours 45 minutes; a one-thread ``signoff --only mutants`` run of about
1 GB was beside it. The router writes no database before it ends, so run 5 has no detailed
route, and its ECO, fill, final database and GDS were not reached.

Next: the same global route (``5_1_grt.odb``, kept) routed with nothing beside the router
on fewer threads (``ROUTE_CORES``, now 6 by default). Should the stubborn-tile iterations
still outgrow the memory, ``ROUTE_END_ITERATION=5`` stops after the guide-tile iterations
(50 violations here) and the ECO stage's incremental route takes the rest.

