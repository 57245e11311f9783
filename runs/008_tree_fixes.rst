Run 8: the clock tree mended when it is built, and the bus fences tried through the tree
=====================================================================================

Run 8 is run 7's synthesis and floorplan (same netlist and outline, 158.6 x 317.2 um, their
digests unchanged) taken on from placement with the flow of commit 718d61a, then routed with the
timing ECO. It carries the changes that run 7's sign-off called for:

* the tree builder's own sink clustering again, in place of run 7's 16-sink, 30 um clusters;
* the tree mended before repair, in ``flow/clock_repair.tcl``: each macro clock pin on a
  buffer of its own beside the nearest leaf buffer (a sibling, driven from the same parent
  net), flops that the tree builder hung on a branch net moved to the nearest leaf of their own
  root, leaves with a register clock pin over ``CTS_LEAF_SLEW`` (55 ps at SS on the platform's
  clock wire estimate) split onto siblings, and port registers further than ``CTS_PORT_SKEW``
  (50 ps) from the mean arrival hung on a new buffer where the tree predicts the mean;
* the ECO upsizes no clock buffer any more (run 7's BUFx16f leaf upsizing caused its
  electrical misses), and holds 15 ps of hold slack in place of 8 ps;
* the bus fences and the bus layer settings of commit a6c537d, tried first and then left out
  (see The fenced placement);
* no hold repair on the global routes (``GRT_HOLD_SLACK_MARGIN`` of -200 ps), after two
  trials (see Global route).

Every stage ran on 8 threads, the router too.

The fenced placement
--------------------

The first three tree passes ran on the fenced placement, which is the trial placement of the
bus plan (Holding the stations) and had routed globally without overflow before the tree.

================================  =================================================================
Pass                              Result
================================  =================================================================
Tree 1, default clusters          setup repair from -230.5 ps (1,863 endpoints) to +20.2 ps;
                                  397 hold buffers and 1,477 delay cells; 51 register clock pins
                                  over 70 ps at SS on the platform's estimate (worst 234.3 ps);
                                  port registers up to 82.7 ps from the mean arrival at SS
                                  (``make report-clock``, south edge, ``input_q[602]``)
Global route of tree 1, with the  30 extra iterations without clearing the overflow; the router
bus layer settings                then took the tree's non-default rules off and began again
Tree 2, with the tree mended      setup +14.8 ps, hold +6.8 ps; worst register clock pin 70.0 ps at
                                  SS on the platform's estimate (2 pins over 70 ps)
Global route of tree 2, without   over 20 extra iterations and not cleared; stopped by hand
the bus layer settings
================================  =================================================================

Run 7's unfenced placement needed 3 extra iterations. The fences pack the bus registers, and
the tree's buffers and some 1,900 hold cells must then find room beside them. The fences and
the bus layer settings were therefore left out (commits f4a30f5 and 43373e0), and
placement ran again: it came out byte for byte as run 7's ``3_place.odb`` (setup +2.9 ps and
hold -9.4 ps with the ideal clock).

Tree 1 also showed what the tree builder does with the default clusters. Each park-queue
entry's gate and the input gate drive H-trees of 4 to 5 levels, and a lone register of a
cluster is hung straight on a branch net of the H-tree, which runs up to 120 um: that is
run 7's worst clock pin too (249.1 ps at TT on a branch net of 84 x 124 um). The two leaves
that took a register file's two clock pins read 89.9 and 75.2 ps at SS, which are run 6's two
pins at 62.9 ps at TT (the load-ID free list). Three park-queue entry gates had been cloned in
the fenced placement, and their trees had no leaf buffers at all (10 sinks on a leaf net, up to
134.7 ps); the split brought them to 70.0 ps. The port-register move was tuned on tree 2: a
move to a sibling of a good leaf 46 to 55 um away left the 13 late ``input_q`` registers at
53.6 ps, so the move now hangs a group on whichever net of its root predicts the mean arrival,
within 80 um, and puts it back when it comes no nearer. At a bound of 40 ps the unfenced tree
moved 119 registers that were all within 46.2 ps, and left them at up to 49.7 ps, so the bound
is 50 ps.

Stages
------

============================= ========== ================ ========================================
Stage                         Time       Peak memory      Result
============================= ========== ================ ========================================
Global placement              5.9 min    2.0 GB           as run 7
Resize and detailed placement 2.1 min    1.3 GB           setup +2.9 ps, hold -9.4 ps (ideal clock)
Clock tree and repair         17.3 min   2.5 GB           setup +4.8 ps, hold -9.2 ps
Global route and repair       12.2 min   4.2 GB           no overflow; setup +23.2 ps, hold -42.5 ps
Detailed route                54.6 min   41.6 GB          0 violations after iteration 4
ECO (extraction, edits)       about 9 min                 591 delay cells
ECO's detailed route          33.1 min   46.3 GB          0 violations after iteration 5
Route stage in all            102 min    47.5 GB
============================= ========== ================ ========================================

Times and peaks are the ``Elapsed time`` and ``Peak memory`` lines of each stage's log.

Tree
----

The tree builder's clusters gave the register tree 936 leaf buffers for 11,074 sinks, 7 to 8
levels deep. The mending moved 3 flops off branch nets, hung the 20 macros on 20 sibling
buffers, found no leaf over 55 ps at SS on the platform's estimate (worst register clock pin
49.0 ps), and found every port register within 46.2 ps of the mean arrival of 439.4 ps, so it
moved none. Repair at the 35 ps hold margin found 24,570 hold endpoints; ``repair_timing`` put
4,322 hold buffers on them (run 7: 37 before it stopped with RSZ-0064) and the delay-cell pass
1,777 HB4 cells, leaving 354 endpoints for want of setup slack. After repair setup was +4.8 ps
and hold -9.2 ps at the worst endpoint (-50.0 ps in all).

``make report-clock`` on the tree's database (placement estimate, clock wires on M5): flops
arrive from 362.6 to 465.8 ps at SS (mean 411.6) and 217.2 to 301.0 ps at FF; every port
register lies within 43.8 ps of the mean at SS and 32.5 ps at FF (PASS). On the platform's
estimate no register clock pin is over 70 ps at SS (worst 49.6 ps, a register file's read clock).

Global route
------------

The tree's database was routed globally three times, each with the same routes before repair:
no overflow after 3 extra iterations, 1,420,001 um of wire, usage of each layer's adjusted
capacity M2 58.5%, M3 62.2%, M4 41.5%, M5 53.8%, M6 8.2%, M7 17.8%. Repair put 583 buffers on
227 nets for slew, and timing repair brought setup from -17.7 ps (98 endpoints) to +23.2 ps. On these routes hold read -42.5 ps
at the worst endpoint, the issue register's data inputs, where the tree's estimate had read
+8.6 ps (``make hold-paths HOLD_STAGE=4_cts``): its capture clock comes through a long-wire
buffer (``wire24628``, BUFx16f) and a leaf of 85.5 ps at SS on ``issue_clk``, 61 ps at FF after
the launching park-queue entry's leaf, and the estimate of the tree stage puts those leaves on M5.

===================  ============================================================================
Hold margin          Result of the repair on the global routes
===================  ============================================================================
35 ps (the tree's)   4,636 hold buffers, hold +35.0 ps; the incremental global route of the change
                     then ran over 75 minutes in maze routing (``updateDirtyRoutes``), single
                     threaded, and was stopped by hand
25 ps                2,206 hold buffers in 16.7 minutes, hold +25.0 ps; setup -144.0 ps
                     (``u_issue.u_store_ids.available_q`` to ``issue_data_q[505]``: five hold
                     buffers, 290 ps, after the multiplexer where the select path meets the park
                     queue's data)
-200 ps (no repair)  setup +23.2 ps, hold -42.5 ps; 154 endpoints below 0, 338 below 15 ps
                     (188 ``issue_data_q``, 26 ``issue_strobe_q``, 101 park-queue entries,
                     8 ``issue_id_q``), 1,104 below 25 ps
===================  ============================================================================

The repair puts a hold buffer on the endpoint's own pin, and on the issue register that pin lies
after the multiplexer where the park queue's short data paths meet the long select paths from
the load-ID free list. The ECO puts its delay cells further back on the hold path, on the
multiplexer's data input, where setup has room. The run therefore leaves hold to the ECO. The
cause itself is the issue register's late capture clock, which the tree's own mending does not
reach yet: it moves port registers alone, by their distance from the mean arrival, and the
issue register is not a port register.

Detailed route and ECO
----------------------

The router converged as in run 7: 31,255 / 2,564 / 1,248 / 15 / 0 violations after iterations
0 to 4, 54.6 minutes, peak 41.6 GB on 8 threads (``DRT-0267``). The ECO read the routed
database's extracted parasitics: setup +12.2 ps, hold -60.6 ps, 392 endpoints within its 15 ps
hold margin and none within the 8 ps setup margin. No flip-flop clock pin was over 70 ps at SS
on the routed wires, so the tree's mending held through routing (run 7's routed database had
57 pins over 70 ps, up to 189.9 ps). Three nets had a data pin over 300 ps, and none of their
drivers had a stronger cell of the same function. The ECO put 591 delay cells on the hold
misses, 90 of them ahead of the endpoint on its path, and left 3 endpoints without one for want
of setup slack and 8 still inside the margin; 1,036 nets were to be routed again.

The ECO's detailed route reached 0 violations after iteration 5 (4,593 / 218 / 68 / 6 / 6 / 0),
33.1 minutes, peak 46.3 GB; the route stage in all took 102 minutes and peaked at 47.5 GB
(``Elapsed time`` line), at the edge of the machine's memory. It again rerouted the whole design:
87 untouched nets kept their wires and 131,788 changed. The ECO's own report after its edits,
on the parasitics of the routed database before it (the rerouted and new nets have none), read
setup -666.2 ps and hold +3.5 ps. That setup figure is not trusted and not explained yet: it may
come from the nets without parasitics or from a delay cell on a setup path, and no extraction of
the rerouted design has been timed.

Fill, the final database and the GDS were written (``make gds``). ``make report-clock`` on the
final database (extracted wires) passes: every port register lies within 49.5 ps of the mean
arrival at SS (north edge) and 41.7 ps at FF, against 55.5 ps; run 7 read 83.6 ps. Sign-off of run 8 was not run
in this session, so its slack, clocks, electrical and bus figures are not known; the README and
``signoff/pending`` keep run 7's. The next step is ``make signoff`` on this database, which the
stage digests let a later session reuse, and, if setup fails, the ECO's setup check read on the
extracted design.
