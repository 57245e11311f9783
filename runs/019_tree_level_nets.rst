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
========================================  ===============  ===============  ===============

These counts take in the touched nets too: the ECO's 109 delay cells and its rerouted nets, and
the repair's 71 bus nets, moved clock nets and 329 delay cells. Each route still costs a whole
detailed route in time, since the router starts from the global routes of all nets.
