Moquegua-MCT integration
========================

Moquegua-MCT is the load and store completion tracker at the memory port of one shader
cluster. The GPU places 48 copies of one layout, one for each cluster. Each copy faces its
cluster's coalescer and register-file write arbiter on its south edge, the L2 fabric on its
north edge and the cluster's register bus on its west edge. It is a flat ASAP7 block with 18
``fakeram_256x64`` and 2 ``fakeregfile_128x64`` macros, one clock at 900 MHz and one supply
pair. The ports and their behaviour are specified in the *Moquegua-MCT interface* document,
and the block's own design in the *Moquegua-MCT specification*.

Figures marked *(estimate)* rest on the macros' Liberty, which has a typical view alone, or on
the macro power that the sign-off limits state. The block is signed off by run 25 (the RTL
with both changes after the freeze), and the figures below come from run 25's sign-off and from
reports on its final database (see the *Runs* table), unless they name another run. Run 18 was
the sign-off of the RTL before those changes, and release 1.0 (tag ``v1.0``) is run 9.

Outline
-------

The outline is a rectangle of 158.6 x 317.2 um (50,308 um2), with its long side north-south.
All coordinates count from its south-west corner. The standard-cell core lies 2 um inside the
outline on every side, and no cell is placed in that margin.

Place each copy as drawn (orientation R0), with its origin on a multiple of 0.192 um in x and
in y. That step is the least common multiple of the track pitches of the pin layers (0.048 um
on M4 and M5, 0.064 um on M6 and M7), so the pins stay on the chip's tracks when the chip uses
the platform's track definitions, as the block does. A mirrored copy would move the register
port to the east edge and the supply straps off their positions, and this hand-off has not
been checked in any other orientation.

Pins
----

Every signal pin is a rectangle 0.4 um deep on the outline, as wide as its layer's minimum
width, on one of the block's routing tracks. Along each edge the pins alternate between the
two layers of that edge. The data and strobe pins of each 64-bit slice sit over or under the
column of macros that carries the slice, and the control pins of the north and south edges
gather at their middle. No pin is on the east edge.

====== ====================================================== ====== =========
Edge   Interface                                              Pins   Layers
====== ====================================================== ====== =========
South  Coalescer request, line return, release                1,199  M5, M7
North  AXI4 master                                            1,262  M5, M7
West   Register port, reset, scan enable, 16 scan chains,     110    M4, M6
       clock
====== ====================================================== ====== =========

The clock pin ``clk`` is on M6 at the middle of the west edge. ``make views`` writes the
position of every pin, edge by edge in order along the edge, into the pin table
(``moquegua_mct_pins.rst``), generated from the abstract. The pin counts above are those of
run 25's abstract (and of run 18's).

Routing over the block
----------------------

Nothing of the chip may route over the block on M1 to M7. The block's own signals use M2 to
M7 over the whole core, including the two buses of some 600 bits that cross it north to
south. The abstract obstructs M1 to M7 over the whole outline, except for a strip along each
edge that holds pins on that layer. The strip is as deep as the pins and the layer's spacing,
so that your wires can reach each pin from outside the outline on the pin's own layer.

M8 and M9 carry the block's supply grid, and the chip may use them over the block only as
that grid. The abstract obstructs M8 and M9 except for the supply straps and their spacing.
No chip signal may cross the block on M8 or M9, because the pads of the grid's via stacks lie
on M8 under every M9 strap.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are VDD and VSS straps on
M9, 1.6 um wide and 1.0 um apart, that run north to south over the whole outline. There are
nine pairs, one at the middle of every ninth of the core width. Each pair has VSS to the west
of VDD.

===== ====== ============== ============================================================
Net   Layer  Width (um)     Centre lines, x (um)
===== ====== ============== ============================================================
VSS   M9     1.6            8.538 + 17.172 k, for k = 0 to 8
VDD   M9     1.6            11.138 + 17.172 k, for k = 0 to 8
===== ====== ============== ============================================================

These positions were read from run 18's abstract; run 25 has the same floorplan, and its pin
table lists the same 18 straps on M9. The pin table lists every strap of the final layout. Where the grid lays M8 straps, narrow pairs along the macro rows that join the
M9 straps alone, the abstract shows them as part of the supply pins too. Feed the block on M9.

You can join the grid in either of two ways. You can continue each M9 strap over the block
with a chip strap of the same position and width, or you can end your straps on the block's
straps where they meet the north and south edges.

The block takes 3% of the supply per rail at the SS corner (0.63 V), that is 18.9 mV from its
M9 straps to any cell or macro. This drop is measured with the straps as the source, the
workload's activity, 1.5 mW for each ``fakeram_256x64`` and 1.0 mW for each
``fakeregfile_128x64``. The drops of the chip and the block add, so the chip's grid, from the
bumps to the block's M9 straps, must hold its own drop within the chip's budget less these
3%.

================================= =====================================================
Figure at SS                      Value
================================= =====================================================
Static drop, worse rail            2.34% (14.7 mV), run 25 *(estimate)*
Block power, workload activity    125.8 mW, run 25 *(estimate)*
================================= =====================================================

Clock
-----

The block has one clock, ``clk``, at 900 MHz (1,111 ps) in functional mode and 100 MHz
(10 ns) in scan shift. It has no internal clock divider, generated clock or crossing. A tree
of ``BUFx12`` cells inside the block serves every flip-flop and macro from the ``clk`` pin.
The block's sign-off takes a setup uncertainty of 33 ps and a hold uncertainty of 8 ps, and it
holds the registers on port paths within 55.5 ps (5% of the period) of the mean clock arrival
at every corner.

====== ======================== =========================================
Corner Mean arrival at flops    Port registers off that mean
====== ======================== =========================================
SS     437.2 ps                 -37.4 to +38.4 ps
TT     332.7 ps                 within sign-off's window
FF     273.8 ps                 -28.2 to +37.8 ps
====== ======================== =========================================

These figures come from run 25, measured from the ``clk`` pin on the extracted routing
(``make report-clock`` at SS and FF; at TT the mean is sign-off's and its clocks check passed,
and sign-off's worst port register over all corners is 38.4 ps from the mean). Every port
register lies inside the 55.5 ps window at every corner. The worst is on the west edge, 38.4 ps
after the mean at SS. Over all flops the arrivals spread from 392.2 to 519.6 ps at SS and from
235.7 to 352.2 ps at FF.

The tree's leaves also drive the macros' clock pins, whose load comes from the typical view
at every corner, so these figures are *(estimate)* at SS and FF.

The port budgets below count from the mean clock arrival at the block's registers, which
lies about one insertion delay after the ``clk`` pin. Clock the chip's registers that talk to
a copy at about that time, so that the edge reaches each copy's ``clk`` pin one insertion
delay before them. The timing models hold the insertion delay within their arcs, so a chip
timed with them sees the same.

Port budgets
------------

A budget is the part of the cycle outside the block. For an input it is the most time from
the clock edge, at the block's mean register arrival, to the change at the pin. For an
output it is the most time from the pin to the capturing register, its setup included. The
block's sign-off times its own share of each path at SS against these budgets, and its hold
against a minimum delay of 0 outside at every corner.

================== =============================================== ============ ============
Interface          Ports                                           Inputs (ps)  Outputs (ps)
================== =============================================== ============ ============
Coalescer request  ``req_*``                                       450          500
Line return        ``rf_*``                                        450          500
Release            ``release_*``                                                500
AXI4 master        ``axi_*``                                       555          555
Register port      ``cfg_*``                                       610          610
Reset and scan     ``rst_n``, ``scan_enable``, ``scan_in``,        450          500
                   ``scan_out``
================== =============================================== ============ ============

These are the functional budgets at 1,111 ps. In scan shift every input and output has half
the 10 ns period, 5,000 ps. The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives every input
and that every output drives 4 fF. The timing models give the delays for the actual drivers
and loads.

Every input is registered at its pin and every output comes from a flip-flop, except the AXI4
readies ``axi_awready``, ``axi_wready`` and ``axi_arready``, which load their channel's head
register in the cycle in which they are sampled. Their budget of 555 ps leaves the rest of the
cycle to that path.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The block registers it at the pin and does
not synchronize it, so the chip must deliver it already synchronized to each copy's clock,
within the 450 ps input budget. Hold ``rst_n`` low for at least two rising edges of ``clk``.
A transfer that completes at the first or the second edge at which ``rst_n`` is sampled 0 is
discarded, as it is by the other side's own reset. From the next edge through the fifth edge
at which ``rst_n`` is sampled 1, the block accepts and offers nothing, and ``req_ready`` is
sampled 1 from the sixth.

The AXI4 fabric port of each copy and its cluster's register-file write arbiter must be reset
by the same ``rst_n``, at the same edges, and so must the coalescer port. The block forgets
every transaction and every credit in reset, so a fabric or arbiter that kept running would
answer transactions or hold credits that the block no longer knows. The block's AXI4 valids can
still be 1 at the first two edges at which ``rst_n`` is sampled 0, and the fabric, reset at the
same edges, ignores them. A reset of a copy alone, with the fabric left running, is not
supported. The *Moquegua-MCT interface* document gives each port's state in reset (section
Reset).

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, with ``scan_enable`` as the shift enable. Each clock gate takes
``scan_enable`` as its test enable, so every register is clocked while it shifts. Hold
``scan_enable`` at 0 in functional mode. Shift runs at 100 MHz. The pins of chains 0 to 7 and
``scan_enable`` are on the west edge just above the register port, and those of chains 8 to
15 on the west edge of the north band.

Each chain's length, and whether it inverts, is in the flow's scan chain report
(``scan_chains.txt`` among the flow's reports). A chain inverts when it holds an odd number of
flip-flops, because the scan flip-flop has only an inverted output. ``make scan-shift`` passes
a pattern through every chain of the final netlist and checks it at each ``scan_out``.

The shift-mode models time the chains at 100 MHz. Capture is timed by the functional models,
with ``scan_enable`` at 0. The shift-mode models leave ``scan_enable`` free rather than at 1,
because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and
the chains through gated registers would then have no arcs. They therefore carry the arcs of
``scan_enable`` itself as well.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the flow's final database
and GDS. It starts no flow stage, and it stops with an error when either file is missing, so
run ``make gds`` first. ``VIEWS_ODB`` names another database, with its GDS beside it. The
target rebuilds only the views whose inputs have changed.

=================================== ==========================================================
File                                Contents
=================================== ==========================================================
``moquegua_mct.gds``                Layout, merged with the cells' layouts
``moquegua_mct.lef``                Abstract: outline, pins, supply straps and obstructions
``moquegua_mct_pins.rst``           Pin table, generated from the abstract
``moquegua_mct.v``                  Netlist for simulation, without fill, decap and tap cells
``moquegua_mct_physical.v``         Netlist with every cell and the ``VDD`` and ``VSS`` ports
``moquegua_mct_CORNER.spef``        Extracted parasitics at ``CORNER`` (``ss``, ``tt`` or
                                    ``ff``)
``moquegua_mct_MODE_CORNER.lib``    Timing model of ``MODE`` (``func`` or ``shift``) at
                                    ``CORNER``
``moquegua_mct_MODE.sdc``           The block's constraints of ``MODE``, as sign-off reads
                                    them
=================================== ==========================================================

The kit has one set of extraction rules, so the three SPEF files hold one extraction and are
links to one file. Each timing model is written in an OpenROAD session of its own, with only
its corner's Liberty loaded. With several corners loaded, the fast model would take the slow
clock-to-output. The models are written from a copy of each mode's constraints without
``set_driving_cell``, because the model writer adds the clock port's driver to every arc. They
hold the port paths alone, without derates, so the chip applies its own. The macros are on no
port path.

The target checks what it writes. The abstract is read back and compared with the database:
its size, every pin's direction, layer and shape, the supply straps, and obstructions that
cover the core on M1 to M7 and touch no pin. Each model must hold setup and hold arcs for
every input that reaches a register, and a clock-to-output arc for every output that a
register drives, except ports that the mode holds constant. The parasitics must hold nets.

The views in ``build/views`` were written from run 25's final database and GDS with ``make
views -j 3``, which took about 6 minutes. The abstract's check passed with 2,571 signal pins on the
die edges, the supply straps on M9 and the core obstructed on M1 to M7. The functional models
hold the arcs of all 2,499 ports that reach a register, and the shift models those of all
2,500. The clock-to-output delays of the functional models (the first ``cell_rise`` entry of
each of the 1,273 output arcs) differ by corner as below, which shows that each corner's model
was written in its own session.

====== ============================
Corner Clock-to-output (ps)
====== ============================
SS     486 to 752
TT     367 to 561
FF     295 to 453
====== ============================

The constraints source the sign-off command's clock-arrival procedures
(``/opt/signoff/sdc.tcl``), which put each budget against the register nearest the mean clock
arrival. To simulate a netlist, you need the macros' models (``macros/``) and the kit's cell
models.
