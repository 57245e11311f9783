Bus plan
========

Moquegua-MCT moves one request north and one line south in every cycle. Four buses
cross the macro field to do it: the northbound request, the southbound write and
read buses of the return buffer, and the decrement tokens. This plan gives each of
them its stations, layers, corridor, the tracks that the supply grid leaves, and
the length and expected slack of every register-to-register segment. The report of
the routed design is held to it.

All figures below are for the first outline (147 x 294 um). When the outline is
set at RTL freeze, the columns keep their arrangement and only their pitch and the
band heights change, so you can rescale the lengths. The placement of run 3 already
uses the outline derived from the synthesized area (159.4 x 318.8 um, pin channels of
18.3 um), and the segment figures have not yet been measured again on it.

Floorplan seen by the buses
---------------------------

The macro field is three rows of three facing pairs. A pair holds one 64-bit slice
in both halves, and its pin channel carries the address mux, the write drivers, the
half mux and the hold buffers. Every macro blocks M1 to M4, so a bus crosses the
field on M5 to M7 over the macros and keeps its repeaters in the pin channels and
the row corridors.

======================  ================  ==============================================
Region                  y (um)            Contents
======================  ================  ==============================================
North band              240 to 294        AXI queues, R and B input registers, return
                                          station, context table (two banks at
                                          y 244 to 278, facing each other across the
                                          centre)
Row 2                   198 to 240        Slices 2 and 7, tag pair in the centre column
Corridor                186 to 198        Repeaters
Row 1                   144 to 186        Slices 1, 4 and 6
Corridor                132 to 144        Repeaters
Row 0                   90 to 132         Slices 0, 3 and 5
South band              0 to 90           Intake, issue unit, scoreboard at the centre,
                                          delivery scheduler, ``rf_*`` output register
======================  ================  ==============================================

========  ================  ====================  ==================
Column    x (um)            Pin channel x (um)    Slices
========  ================  ====================  ==================
0         2.05 to 49.70     18.77 to 32.98        0, 1, 2
1         49.70 to 97.34    66.42 to 80.62        3, 4, tag
2         97.34 to 144.99   114.06 to 128.27      5, 6, 7
========  ================  ====================  ==================

Each column is 47.65 um wide and each pin channel 14.21 um. The pins of a slice
(``req_data``, ``rf_data``, ``axi_wdata``, ``axi_rdata`` and the strobes) sit over
or under the column that carries it, so every data bit runs straight north or
south inside one column. The AW, AR and B channels and the request and line
control pins sit at the centre of their edges.

Tracks left by the supply grid
------------------------------

The supply mesh is M8 and M9 only. Via stacks hang from the M9 straps, where a
strap crosses a rail or a macro's M4 supply stripe, and each stack takes the full
width of its strap on every layer from M2 to M8. A column has three strap pairs
(one over each macro, one down the pin channel), which is six straps of 1.6 um.
The M8 straps lie along the middle of each macro row. They cross the buses at right
angles and take no vertical track.

=====  =========  ==================  ===================  ====================
Layer  Pitch      Tracks per column   Taken by stacks      Left per column
=====  =========  ==================  ===================  ====================
M5     48 nm      993                 198 (33 a strap)     795
M6     64 nm      horizontal          none                 for jogs and corridors
M7     64 nm      744                 162 (27 a strap)     582
=====  =========  ==================  ===================  ====================

The stacks were counted on the floorplanned database: 18 straps each leave a
1.51 um wide run of M5 pads and a 1.6 um wide run of M7 pads, with spacing on both
sides.

Buses
-----

==================  =====  ==============================  =====  ========  ===================
Bus                 Bits   From, to                        Layer  Stations  Corridor
==================  =====  ==============================  =====  ========  ===================
Northbound request  650    Issue output register (south    M7     none      Straight up each
                           band) to the AXI queues                          column over the
                           (north band)                                     macros, repeaters
                                                                            in both row
                                                                            corridors
Southbound write    576    Return station (north band)     M5     none      Down each column to
                           to the pair channels                             the pin channel of
                                                                            its slice
Southbound read     576    Pair channels to the ``rf_*``   M5     none      Down each column from
                           output register (south band)                     the pin channel,
                                                                            repeaters in the row
                                                                            corridors
Decrement tokens    22     Context read (north band) to    M7     none      Down the centre
                           the token register at the                        column's pin channel
                           scoreboard (south band)
==================  =====  ==============================  =====  ========  ===================

The line return takes 6 cycles and the release 5, and both pipelines already use
every edge (see the specification, Pipelines and latency). The write, the read and
the token paths therefore cross the field in one cycle each, with repeaters and no
station. The request path has no latency limit, but it fits in one cycle without a
station as well, and keeping it so leaves ``req_ready`` free of any path across
the block.

Load of each column
-------------------

The worst cross-section of a column is the corridor between rows 0 and 1, where
the write data of row 0 passes down beside the read data of rows 1 and 2.

========  ====================  ======================  ==========  ==========
Column    M7 (request, tokens)  M5 (write and read)     M7 share    M5 share
========  ====================  ======================  ==========  ==========
0         216                   192 + 192 + 20          37%         51%
1         218 + 22              192 + 192 + 20          41%         51%
2         216                   192 + 192 + 20          37%         51%
========  ====================  ======================  ==========  ==========

A column's request bits are its three (or two) slices of ``axi_wdata`` and
``axi_wstrb``. The centre column also carries the address, ID, opcode and the
context write. The 20 M5 bits of each column are the address, chip enable and
write enable of its pairs. Shares are of the tracks that the stacks leave, and
they leave room for the column's other vertical wiring.

Segments
--------

Each segment starts at a register's or macro's clock pin and ends at a register or
macro input. Its length is the Manhattan distance between the two placed ends.
Delays are at the slow corner with 5% derate (10% on the macros) and placement
parasitics, and slack counts the 33 ps of uncertainty and the endpoint's setup time.

The delays are estimates. They come from a placed trial netlist on this floorplan
and pin plan, with registers at both ends of each bus and the placer's repeaters,
to which the logic that the RTL adds at each end is added: the queue-entry select
at the AXI queues, the half mux and output enable at the ``rf_*`` register, and
the wavefront-to-slot lookup before the token register. The SRAM figures rest on
typical-only models.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Layer
     - Trial delay (ps)
     - Expected delay (ps)
     - Expected slack (ps)
   * - Issue output register to AXI W queue, columns 0 and 2
     - 210 to 230
     - M7
     - 200
     - 350
     - +690
   * - Issue output register to AW and AR queues, centre
     - 200 to 220
     - M7
     - 200
     - 350
     - +690
   * - Return station to row 2 pair channel
     - 30 to 60
     - M5
     - 200
     - 200
     - +830
   * - Return station to row 0 pair channel
     - 140 to 170
     - M5
     - 290
     - 390
     - +640
   * - Row 0 pair channel to ``rf_*`` register
     - 70 to 110
     - M5
     - 310
     - 340
     - +700
   * - Row 2 pair channel and tag pair to ``rf_*`` register
     - 180 to 220
     - M5
     - 310
     - 440
     - +600
   * - Context read to token register
     - 210 to 240
     - M7
     - none
     - 600
     - +440

The row 0 write segment includes about 100 ps for the hold buffers that each SRAM
input needs at the fast corner. The token segment is the tightest, because it
carries a macro's clock-to-output, the full height of the field and a table
lookup in one cycle.

First placement
---------------

The first full-size netlist (``WAVEFRONT_SLOTS`` = 64) was placed on this
floorplan with scan and clock gates, and timed at the slow corner with placement
parasitics and ideal clocks. No timing repair had run yet.

===================  =====================================================  ============  ===========
Bus                  Worst segment                                          Planned (ps)  Placed (ps)
===================  =====================================================  ============  ===========
Northbound request   ``u_issue.issue_store_q`` to an AXI queue head         +690          +423
Southbound write     ``u_response.station_line_q`` to a data SRAM           +640          +701
Southbound read      tag SRAM to ``u_delivery.load_error_q``                +600          +614
Decrement tokens     context bank to ``u_scoreboard.read_hit_q``            +440          -55
===================  =====================================================  ============  ===========

The token segment misses because the RTL compares the context entry's wavefront
with all 64 slot wavefronts after the wire. The bank read takes 240 ps, the word
select and the crossing 250 ps, and the 64-way compare and hit logic about 620 ps.
To meet it, store the slot number in the context entry when the load issues (the
issue unit knows it, a slot cannot change while it has loads outstanding, and the
entry has six spare bits), so that the scoreboard only decodes six bits. A station
is not an option, because the release pipeline has no spare edge.

Checking the routed design
--------------------------

The bus report lists, for every bit of each bus, the register-to-register
segments with their routed length, the layers they use and their setup slack at
the slow corner. A segment matches the plan when it runs on the planned layer
for most of its length, stays inside its column, and its slack is positive. A
bus that needs a station to close must come back to this plan first, because
every station on the write, read and token paths breaks a latency limit.
