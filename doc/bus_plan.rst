Bus plan
========

Two wide buses cross the block from one long edge to the other, over the return buffer's
macro field. The store data bus carries the 512 data bits and 64 strobes of each store north,
from the coalescer pins on the south edge to the AXI4 write channel on the north edge. The
line bus carries each read beat south, 512 data bits and a 33-bit tag (load ID, error,
wavefront and destination tag), from the AXI4 read channel through the return buffer to the
register-file port on the south edge. Every bit of a 64-bit slice keeps to the pair column
that holds its slice.

This plan gives each bus its stations, layers, corridor and segment lengths, with the budget
of every register-to-register segment at the SS corner and the 1.111 ns period. The bus
report holds the routed design to it (see Checking the routed design).

The floorplan figures come from run 4, on its outline, a die of 158.5 x 317.0 um. The outline
derived again after the park-queue fix (158.6 x 317.2 um) is 0.1 um wider and 0.2 um taller,
which moves no station or corridor by more than that. The floorplan, corridors and tracks were
read from its floorplan database (``2_floorplan.odb``). The placed figures in the station and
segment tables come from the fenced trial placement of run 7 (see Holding the stations).

Floorplan seen by the buses
---------------------------

The macro field is three rows of three facing pairs. Every macro blocks M1 to M4, so a bus
crosses it on M5 to M7. The pin channels between the two macros of a pair and the corridors
between rows hold the pair logic, the repeaters and any station that strays into the field.

=============  ==================  ==========================================================
Region         y (um)              Contents
=============  ==================  ==========================================================
North band     253.20 to 314.82    AXI queues, R input register, return station, context
                                   table banks (y 257.18 to 290.78)
Row 2          211.20 to 253.20    Slices 2 and 7, tag pair in the centre column
Corridor       199.20 to 211.20
Row 1          157.20 to 199.20    Slices 1, 4 and 6
Corridor       145.20 to 157.20
Row 0          103.20 to 145.20    Slices 0, 3 and 5
South band     2.16 to 103.20      Request input register, request pool, issue output
                                   register, ``rf_*`` register
=============  ==================  ==========================================================

The floorplan script splits the core width of 154.44 um into three pair columns of 51.48 um,
and each pin channel takes the 18.04 um that the two 16.72 um macros leave.

========  ==================  ====================  ==========
Column    x (um)              Pin channel x (um)    Slices
========  ==================  ====================  ==========
0         2.05 to 53.53       18.77 to 36.81        0, 1, 2
1         53.53 to 105.01     70.25 to 88.29        3, 4, tag
2         105.01 to 156.49    121.73 to 139.77      5, 6, 7
========  ==================  ====================  ==========

The data pins of a slice sit on both edges over one ninth of the core width (17.16 um),
slice 0 over the first ninth, slice 3 over the fourth and slice 4 over the sixth. The fifth
ninth, over the centre channel, holds the control pins. The north pin centres lie at y 316.8
and the south ones at y 0.2, so the two pins of a bit are 316.6 um apart. Each macro's pins
face its pin channel on M4. The write data pins lie 19.1 to 37.3 um above the macro's lower
edge and the read data pins 0.1 to 18.2 um above it.

Tracks left by the supply grid
------------------------------

The M9 straps run north-south, one pair over each macro and one down each pin channel, so a
column has six straps. The via stacks under a strap leave pads 1.51 to 1.53 um wide on M5 and
1.54 um wide on M7 along its length. The M8 straps cross at right angles and take no vertical
track. These counts were taken along each column on the floorplan database.

=====  =======  ==================  ==================  ==================
Layer  Pitch    Tracks per column   Under the stacks    Left per column
=====  =======  ==================  ==================  ==================
M5     48 nm    1,072 or 1,073      199 or 200          872 to 874
M7     64 nm    804 or 805          152 to 154          650 to 653
=====  =======  ==================  ==================  ==================

Stations
--------

A station is a register or macro that a bus bit passes between its two pins. The cycle
column counts edges as the specification's pipeline tables do, and the tag registers sit
over the control pins in the centre ninth. The store data bus passes these stations.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Station
     - RTL register
     - Planned place
     - Placed, y (um)
   * - i
     - Request input register
     - ``u_issue.input_q`` (data and strobe bits)
     - South edge, over the slice's pins
     - 2.3 to 8.5
   * - i+1
     - Request pool, seven entries
     - ``u_issue.u_park_queue.g_entry[*].data`` and ``.strobe``
     - South band
     - 5.5 to 129.7, 31 of 4,032 in the field
   * - i+3
     - Issue output register
     - ``u_issue.issue_data_q``, ``issue_strobe_q``
     - South band, behind the input register
     - 7.4 to 11.2
   * - i+4
     - W queue, three tail entries and the head
     - ``u_axi_master.g_queue[2].g_gated.g_tail[*].entry_q``, ``g_queue[2].head_q``
     - North band, the head at the north edge and the tail behind it
     - 294.4 to 310.4 (tail), 308.5 to 314.4 (head)

The line bus passes these.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Station
     - RTL register
     - Planned place
     - Placed, y (um)
   * - t
     - R input register
     - ``u_axi_master.read_data_q``, and ``read_id_q``, ``read_fault_q``, ``read_last_q`` for the tag
     - North edge, over the slice's pins
     - 308.5 to 315.0
   * - t+1
     - Return station and context read
     - ``u_response.station_line_q``, and ``station_id_q``, ``station_error_q`` and the context table banks for the tag
     - North band, behind the R register
     - 300.1 to 314.7
   * - t+2 to t+4
     - Return buffer pair, written at t+2 and read at t+4
     - ``u_return_buffer.g_half[*].g_slice[*]`` and ``g_half[*].u_tag_sram``
     - The slice's pair
     - Fixed by the floorplan
   * - t+5
     - ``rf_*`` register
     - ``u_delivery.rf_data``, and ``rf_wavefront``, ``rf_dest``, ``rf_error``, ``load_free_id_q`` for the tag
     - South edge, over the slice's pins
     - 2.3 to 8.8

Holding the stations
--------------------

Left to itself, placement draws the line bus stations toward the pairs they serve. The
return station drives both macros of its pair and the ``rf_*`` register is driven by both,
so wire length pulls them into the field, and the R register follows its station. In run 6
the ``rf_*`` register lay up to 241 um from its south pins, beside the top macro row, and the
line tag register 59 to 218 um from its pins. The long wire then sat behind the output
register, where the receiver's 500 ps output budget pays for it rather than the block. The
store bus strayed as well, with pool entries up to 148 um from the input register against
the 120 um planned. Run 7's placement missed the planned lengths in 10 rows.

The flow therefore seats the bus registers before global placement (``flow/bus_regions.tcl``,
``PRE_GLOBAL_PLACE_TCL``). It finds the registers by their RTL names and a slice's span by its
pins, so it holds no list of instances. Every slice has one box against each edge for its port
registers and one behind it for the stations of that band; the tag bits have a box against
each edge over the control pins, in the centre ninth. A box takes its registers in columns, in
the order of their bits' pins along the edge, so a bit's register lies over its own pin, and
holds them FIRM through global placement, where every other cell may sit between them.
``flow/bus_release.tcl`` (``PRE_RESIZE_TCL``) frees them before repair and legalization, which
move a register off a tap cell or a stack column by a few sites.

===============  ==============================================  =========  ==========  ==========
Box              Registers                                       Per box    Fill        Rows (um)
===============  ==============================================  =========  ==========  ==========
South port       ``input_q`` data and strobes, ``rf_data``       136        50%         2.16 to 8.64
South pool       ``g_entry[*].data``, ``.strobe`` (not seated)   504        50%         8.64 to 32.4
South issue      ``issue_data_q``, ``issue_strobe_q``            72         50%         32.4 to 35.9
South tag        ``rf_wavefront``, ``rf_dest``, ``rf_error``,    33         50%         2.16 to 3.78
                 ``load_free_id_q``
North port       ``read_data_q``, W queue head                   136        40%         306.99 to 315.09
North station    W queue tail entries, ``station_line_q``        280        45%         292.14 to 306.99
North tag        ``read_id_q``, ``read_fault_q``,                21         40%         313.74 to 315.09
                 ``read_last_q``, ``station_id_q``,
                 ``station_error_q``
===============  ==============================================  =========  ==========  ==========

The fill is the registers' share of the box's free sites, and rows are given for slice 0 and
the tag boxes (slices 2 to 4 and 6, 7 start the south issue box 0.27 um higher). The pool is not
seated: it fills the room left for it at the placement density between the input register at
the edge and the issue register behind it, so the store data runs one way, from the pins
through the input register and the pool to the issue register.

Four ways of holding the stations were tried:

=========================  =================================================================
Trial                      Result
=========================  =================================================================
Run 8: exclusive fences    ``dbRegion`` fences at 80% (stations) and 50% (ports); placement
(``dbRegion``), released   kept every row but one inside its length; global routing of the
before legalization        tree ran over 20 extra iterations without clearing its overflow
                           (415 GCells at iteration 25, every one at y 280 um or above, in the
                           packed north band)
Run 11, trial a: the same  global placement diverged (GPL-0323) and reverted to an overflow
fences at 40 and 45% in    of 0.194; legalization failed on 373 cells (DPL-0036), because an
the north                  exclusive fence takes its whole area from the other cells
Run 11, trial b: seats,    placement kept every length row; global routing of the tree left
issue box right behind     2,502 GCells in vertical overflow after 5 extra iterations, all
the input register         but 39 at y 6 to 20 um over slices 0 to 2 and 5 to 7, where the
                           pool's outputs came back down past the input register's wires
Run 11: seats, issue box   placement kept every length row; setup -71.7 ps at placement (one
behind the pool            scoreboard endpoint), +10.4 ps after the tree; global routing
                           cleared its overflow in 3 extra iterations, as run 8's unfenced
                           placement did; its detailed route was lost with the build machine
Run 13: run 11's seats,    the same placement, tree and global route as run 11, figure for
rebuilt from synthesis on  figure (1,525,057 um of global wire); then the layer settings of
a new machine              Layers and corridor, and the detailed route
=========================  =================================================================

Layers and corridor
-------------------

Each bit runs north-south inside its slice's column. Over the macros it rides M5 or M7, and
M6 carries the short jogs into the pin channels and corridors. A bit drops to M2 to M4 only
near its registers and pins. The plan does not bind either bus to M5 or M7, because each
layer alone has room for both. The repeaters come from the flow's buffering. The three
crossings examined in run 4's placed database, of 175 to 306 um, carry one or two buffers
each.

The macros block M1 to M4, and this plan took that to keep the buses off M2 to M4 over the
whole field. It does not. M3 passes the field in the three pin channels and in the 2 um
between the outer pairs and the die edge. The global router takes either when it can,
because it saves the vias up to M5, and it has no layer range for a signal net. In run 7's
routed database 125 nets ran 7,420 um of M3 in the two margins, most of them bits of slices
0 and 7, and bits whose pins face a channel ran down it on M3. With the stations misplaced as
well, that left a segment without wire on M5 to M7 in six rows of runs 6 and 7.

``flow/bus_layers.tcl`` closes M3 in both margins beside the field with routing obstructions
and takes 80% of the pin channels' M3 from the global router. The flow sources it before global
routing when ``BUS_LAYERS_TCL`` names it. With it, M3 keeps 713,036 of its 1,475,743 tracks'
capacity after the adjustments, against 853,921 without. Runs 8 to 11 left it out, because the
global route of run 8's fenced tree did not clear its overflow with it (see Holding the
stations). On the seated placement it does: run 13 took both global routes from the same tree,
and the one with the layer settings cleared its overflow after 19 extra iterations (against 3
without), with 1,561,562 um of wire against 1,525,057 um and setup at +21.0 ps against +21.7 ps
after the global route's repair. Run 13 was routed in detail with them. The remaining fifth of the channels' M3 and their M2 and M4 are left
to the pair logic (address multiplexers, write drivers, half multiplexer and hold buffers).
The router's region adjustment turns a GCell without M3 capacity at a region's edge into a
huge capacity, so each channel is adjusted in parts that stop 0.6 um short of the macros and
1.2 um short of each supply strap. Even so, a few bits whose pins face a channel still run
down its remaining M3. The global routes of the fenced trial placement (see Holding the
stations) give these counts of segments with less than half of their wire on M5 to M7. They
are estimates from the routing guides, not from routed wires.

=================================  ================  ==================  ==============  ==============
Segment                            Run 7 placement   Fenced trial        Run 13, seats   Run 13, seats
                                                                         alone           and layers
=================================  ================  ==================  ==============  ==============
Issue register to W queue          191 of 2,304      0 of 2,304          157 of 2,304    0 of 2,304
Station to row 0 pairs             30 of 384         4 of 384            37 of 384       6 of 384
Station to row 1 pairs             72 of 384         16 of 384           48 of 384       24 of 384
Row 1 pairs to ``rf_*`` register   60 of 384         0 of 384            7 of 384        3 of 384
Row 2 pairs to ``rf_*`` register   147 of 256        0 of 256            18 of 256       2 of 256
Tag pair to ``rf_*`` register      48 of 66          0 of 66             0 of 66         0 of 66
=================================  ================  ==================  ==============  ==============

The first two were routed globally from placement, before the clock tree, with the flow's
layer adjustments, and the trial also with the margins closed and the channels reduced as
above. The fenced trial had no overflow and 1,390,084 um of wire, against 1,197,095 um for run
7's placement. The worst remaining segment of the trial has 37% of its wire on M5 to M7
(station to row 1, slice 4). Run 13's two columns are its two global routes of the same tree,
without and with the layer settings, read by the bus report from the routing guides
(``BUS_GUIDES=1``; see Checking the routed design), which count each guide box's longer side
and leave out the M1 access guides at the pins. Its worst segments read 0% (issue register to
W queue) and 12% (station to row 0) without the settings, and 27% (station to row 1, slice 4)
with them. The guide boxes at the pins overstate the lower layers, so these counts are
estimates.

The worst cross-section of a column is the corridor between rows 0 and 1. There the whole
store data bus of the column passes north beside the write data of row 0 and the read data of
rows 1 and 2.

========  ==========  ===========  ==========  =======  =================================
Column    Store data  Line write   Line read   Total    Share of the M5 and M7 tracks
                                                        left (about 1,525)
========  ==========  ===========  ==========  =======  =================================
0         216         64           128         408      27%
1         144         64           97          305      20%
2         216         64           128         408      27%
========  ==========  ===========  ==========  =======  =================================

About 20 address and enable bits of the pairs climb each column as well. The centre column
also carries about 110 bits that are not in this plan, the request's address, IDs and context
write and the decrement tokens.

Segments
--------

A segment runs from a register's or macro's output pin, or an input port, to a register's
data pin, a macro's input pin or an output port. A bit that reaches seven pool entries gives
seven segments. The length of a segment is the Manhattan distance between its two pins.

The planned lengths follow from the floorplan. A band register may lie anywhere in its band
over its slice's ninth, so a segment inside a band is at most the band height plus a ninth,
which is 80 um in the north band and 120 um in the south band. A crossing runs from its band
to the pins of its pair, and its range is the nearest and farthest such distance over the
bits of its row, rounded outward to 5 um. The report accepts 10 um beyond either end, to allow
for legalization after the clock tree and timing repair.

The budget is the time from the launching edge to the required time, which is 1,111 ps less
the 33 ps setup uncertainty, the receiver's setup time (about 35 to 45 ps for the scan flops
in the placement, 50 ps for the macros) and any port delay. Delays include the 5% late
derate, and the macros' 218 ps clock to output becomes 240 ps with their 10%. The expected
slack is run 4's placed slack fitted against length and taken at the planned maximum, or the
worst placed slack of the segments that keep to the plan where that is lower. The store data
bus has six segments.

.. list-table::
   :header-rows: 1

   * - Segment
     - Count
     - Planned length (um)
     - Main layers
     - Budget (ps)
     - Expected slack (ps)
     - Placed length (um)
     - Placed slack (ps)
   * - Pins to input register
     - 576
     - 0 to 120
     - M2 to M7
     - 590
     - 490
     - 2.2 to 11.9
     - 568 to 579
   * - Input register to pool
     - 4,032
     - 0 to 120
     - M2 to M7
     - 1,035
     - 750
     - 3.2 to 139.9
     - 747 to 938
   * - Pool to issue register
     - 4,032
     - 0 to 120
     - M2 to M7
     - 1,035
     - 630
     - 1.3 to 129.4
     - 754 to 936
   * - Issue register to W queue
     - 2,304
     - 150 to 330
     - M5 to M7
     - 1,035
     - 610
     - 290.2 to 313.0
     - 542 to 700
   * - W tail to head
     - 1,728
     - 0 to 80
     - M2 to M7
     - 1,035
     - 830
     - 0.6 to 19.3
     - 854 to 909
   * - Head to pins
     - 576
     - 0 to 80
     - M2 to M7
     - 520
     - 320
     - 2.9 to 14.9
     - 348 to 417

The data bits of the line bus have nine segments.

.. list-table::
   :header-rows: 1

   * - Segment
     - Count
     - Planned length (um)
     - Main layers
     - Budget (ps)
     - Expected slack (ps)
     - Placed length (um)
     - Placed slack (ps)
   * - Pins to R register
     - 512
     - 0 to 80
     - M2 to M7
     - 480
     - 400
     - 2.1 to 12.0
     - 445 to 474
   * - R register to station
     - 512
     - 0 to 80
     - M2 to M7
     - 1,035
     - 850
     - 0.4 to 17.6
     - 931 to 976
   * - Station to row 0 pairs
     - 384
     - 110 to 230
     - M5 to M7
     - 1,030
     - 680
     - 161.3 to 208.2
     - 637 to 758
   * - Station to row 1 pairs
     - 384
     - 55 to 175
     - M5 to M7
     - 1,030
     - 760
     - 110.3 to 156.4
     - 692 to 801
   * - Station to row 2 pairs
     - 256
     - 0 to 120
     - M2 to M7
     - 1,030
     - 790
     - 69.9 to 105.8
     - 759 to 822
   * - Row 0 pairs to ``rf_*`` register
     - 384
     - 0 to 155
     - M2 to M7
     - 1,035
     - 650
     - 100.9 to 137.3
     - 604 to 690
   * - Row 1 pairs to ``rf_*`` register
     - 384
     - 50 to 210
     - M5 to M7
     - 1,035
     - 580
     - 149.8 to 198.2
     - 575 to 658
   * - Row 2 pairs to ``rf_*`` register
     - 256
     - 105 to 265
     - M5 to M7
     - 1,035
     - 440
     - 205.5 to 255.6
     - 533 to 620
   * - ``rf_*`` register to pins
     - 512
     - 0 to 120
     - M2 to M7
     - 580
     - 370
     - 2.4 to 19.9
     - 433 to 474

Its tag bits have seven.

.. list-table::
   :header-rows: 1

   * - Segment
     - Count
     - Planned length (um)
     - Main layers
     - Budget (ps)
     - Expected slack (ps)
     - Placed length (um)
     - Placed slack (ps)
   * - Pins to R register
     - 11
     - 0 to 80
     - M2 to M7
     - 480
     - 430
     - 2.1 to 14.1
     - 468 to 474
   * - R register to station
     - 11
     - 0 to 80
     - M2 to M7
     - 1,035
     - 870
     - 0.3 to 3.2
     - 874 to 957
   * - R register to context read address
     - 14
     - 0 to 80
     - M2 to M7
     - 1,030
     - 840
     - 44.9 to 55.8
     - 840 to 866
   * - Station to tag pair
     - 20
     - 10 to 105
     - M2 to M7
     - 1,030
     - 800
     - 78.9 to 93.3
     - 791 to 813
   * - Context banks to tag pair
     - 184
     - 25 to 60
     - M2 to M7
     - 1,030
     - 620
     - 27.7 to 53.6
     - 630 to 690
   * - Tag pair to ``rf_*`` register
     - 66
     - 105 to 240
     - M5 to M7
     - 1,035
     - 550
     - 212.9 to 234.1
     - 560 to 612
   * - ``rf_*`` register to pins
     - 24
     - 0 to 120
     - M2 to M7
     - 580
     - 350
     - 3.8 to 13.1
     - 458 to 473

Where the main layers are M5 to M7, they must carry at least half of each segment's routed
length. Every wire of every segment must lie on M2 to M7.

How the stations fit the latencies
----------------------------------

The specification allows 6 cycles from a read beat at the north pins to its line at the south
pins, and every edge of the line return holds a stage. The R input register takes the beat at
t, the return station holds it at t+1, and the pair is written at t+2. The line waits in the
pair while the pick register is loaded at t+3, is read at t+4 and reaches the ``rf_*``
register at t+5, which the receiver samples at t+6. The line crosses the field twice, once
in the write from t+1 to t+2 and once in the read from t+4 to t+5. Neither crossing has an
edge to spare for another station, so repeaters alone carry them. Their expected slack is
440 ps or more at the longest planned length, and no station is needed.

The release, at most 5 cycles from an epoch's last response to the south pins, uses no
segment of either bus. Its crossing is the decrement token from the context bank at t+1 to
the token register at the scoreboard at t+2, which sign-off times with the rest of the
design.

The store data bus has no latency limit. It crosses the field once, from the issue output
register to the W queue, in one cycle with an expected slack of 610 ps. A station there
would cost no latency target, but it would lengthen the queue credit loop from four cycles to
five, and each AXI queue would then need a fifth entry to keep one request per cycle. None is
planned.

Placement against the plan
--------------------------

Run 7 was placed without the fences, and its placement and its routed database lie outside
the plan in the same 10 rows. A trial placement of run 7's netlist and floorplan with the
fences, through the flow's global placement, resizer and detailed placement, keeps every
other row inside its planned length. Its pool strays in one slice: 31 of the 4,032 pool
registers drifted into the field, so 18 segments of slice 5 reach 139.9 um where the report
allows 130 um. An earlier trial with the station fences filled to 80% and the port fences as
well kept every pool segment within 56.3 um, but its clock tree stage found no legal site
for an input register beside the south edge. The pool is held by its neighbours alone, and
not always.

=================================  ============  ==============================  ==============================
Segment                            Planned (um)  Run 7 (um), outside             Fenced trial (um), outside
=================================  ============  ==============================  ==============================
Input register to pool             0 to 120      0.8 to 158.4, 325 of 4,032      3.2 to 139.9, 18 of 4,032
Issue register to W queue          150 to 330    53.5 to 314.9, 134 of 2,304     290.2 to 313.0, none
Pins to R register                 0 to 80       2.5 to 115.9, 77 of 512         2.1 to 12.0, none
Station to row 0 pairs             110 to 230    66.7 to 210.9, 113 of 384       161.3 to 208.2, none
Station to row 1 pairs             55 to 175     16.7 to 143.0, 48 of 384        110.3 to 156.4, none
Row 1 pairs to ``rf_*`` register   50 to 210     2.4 to 177.9, 66 of 384         149.8 to 198.2, none
Row 2 pairs to ``rf_*`` register   105 to 265    2.2 to 103.1, 245 of 256        205.5 to 255.6, none
``rf_*`` register to pins          0 to 120      4.0 to 246.2, 161 of 512        2.4 to 19.9, none
Tag pair to ``rf_*`` register      105 to 240    6.2 to 186.9, 64 of 66          212.9 to 234.1, none
Tag ``rf_*`` register to pins      0 to 120      49.5 to 216.5, 23 of 24         3.8 to 13.1, none
=================================  ============  ==============================  ==============================

Every segment of both meets setup at placement. The port segments keep 347.8 ps or more in
the trial, against 216.2 ps in run 7 (tag ``rf_*`` register to pins).

The fences cost wire and timing elsewhere. The trial's placed wire length is 980,064 um
against 870,947 um for run 7. At SS without repair its worst setup slack is -182.5 ps with
-47.7 ns in all, where run 7's placement met setup. The misses are the issue register's
inputs from the pool, the store context, the delivery scheduler's ready and free bitmaps and
the scoreboard's slots. The scheduler follows the ``rf_*`` register and its credit register
to the south band, as the specification's pipeline places it, but its bitmaps spread from y
49 to 209 um, and the scoreboard's slots stretch from y 55 to 283 um. The clock tree stage
of the flow then repairs the trial to these figures.

==============================  ================  ================
After the clock tree stage      Run 7             Fenced trial
==============================  ================  ================
Worst setup slack               +16.5 ps          +12.1 ps
Worst hold slack                -31.4 ps          -9.3 ps
Hold buffers                    37                801
Delay cells                     1,753             997
Endpoints left for want of      249               140
setup slack
==============================  ================  ================

The trial was not routed, and its routed design has not been reported.

Run 13 seats the registers (Holding the stations). Its placement keeps every length row of
the bus report inside its plan; the report on its placed database (``make bus-report
BUS_ODB=.../3_place.odb``) misses only because no segment is routed (22 rows), and every
segment meets setup on the placement estimate, by 373.9 ps or more.

=================================  ============  ======================
Segment                            Planned (um)  Run 13 placement (um)
=================================  ============  ======================
Input register to pool             0 to 120      1.3 to 57.9
Issue register to W queue          150 to 330    257.9 to 290.7
Pins to R register                 0 to 80       2.1 to 14.6
Station to row 0 pairs             110 to 230    156.3 to 206.9
Station to row 1 pairs             55 to 175     103.9 to 160.0
Row 1 pairs to ``rf_*`` register   50 to 210     161.8 to 203.1
Row 2 pairs to ``rf_*`` register   105 to 265    216.2 to 255.5
``rf_*`` register to pins          0 to 120      2.1 to 12.2
Tag pair to ``rf_*`` register      105 to 240    211.5 to 233.1
Tag ``rf_*`` register to pins      0 to 120      3.0 to 14.4
=================================  ============  ======================

After the clock tree stage run 13 reads setup +10.4 ps and hold +15.0 ps (669 hold buffers,
1,416 delay cells, 114 endpoints left for want of setup slack or a pin).

Routed design against the plan
------------------------------

The latest routed state of the plan is run 14: the seated placement (Holding the stations)
and the layer settings (Layers and corridor), routed in detail (``make bus-report`` on a copy
of run 14's final database; excerpt ``runs/014_bus_report_excerpt.txt``). Lengths are the
pin-to-pin Manhattan distances of the report, layers those that carry wire on any segment of
the row, expected slack the plan's figure above, and slack the measured range at SS on the
flow's own extraction of the final database. The report misses its plan in 4 rows, against
16 in runs 8 to 10:

====================================  ============  ================  ================  ====================  =========  ================
Segment                               Planned (um)  Measured (um)     Planned layers    Measured layers       Exp. (ps)  Slack (ps)
====================================  ============  ================  ================  ====================  =========  ================
store pins to input                   0 to 120      2.1 to 12.3       M2-M7             M2 M3 M4 M5 M6 M7     490        81.6 to 343.3
store input to pool                   0 to 120      0.7 to 57.9       M2-M7             M2 M3 M4 M5 M6 M7     750        482.8 to 838.4
store pool to issue                   0 to 120      0.5 to 38.2       M2-M7             M2 M3 M4 M5 M6 M7     630        624.4 to 872.1
store issue to W queue                150 to 330    258.7 to 291.3    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     610        517.4 to 774.0
store W tail to head                  0 to 80       5.6 to 24.1       M2-M7             M2 M3 M4 M5 M6 M7     830        542.6 to 857.9
store head to pins                    0 to 80       2.1 to 12.7       M2-M7             M2 M3 M4 M5 M6 M7     320        208.9 to 460.4
line pins to R                        0 to 80       2.1 to 14.6       M2-M7             M2 M3 M4 M5 M6 M7     400        -1.2 to 219.1
line R to station                     0 to 80       4.9 to 25.0       M2-M7             M2 M3 M4 M5 M6 M7     850        624.6 to 894.1
line station to row 0                 110 to 230    156.3 to 206.9    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     680        519.3 to 749.0
line station to row 1                 55 to 175     103.9 to 160.5    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     760        474.5 to 756.5
line station to row 2                 0 to 120      57.1 to 106.5     M2-M7             M2 M3 M4 M5 M6 M7     790        498.0 to 699.6
line row 0 to rf                      0 to 155      107.1 to 135.8    M2-M7             M2 M3 M4 M5 M6 M7     650        533.2 to 681.1
line row 1 to rf                      50 to 210     162.4 to 202.5    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     580        475.4 to 647.1
line row 2 to rf                      105 to 265    216.2 to 255.5    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     440        475.1 to 588.8
line rf to pins                       0 to 120      2.1 to 11.8       M2-M7             M2 M3 M4 M5 M6 M7     370        282.7 to 481.2
line tag pins to R                    0 to 80       11.8 to 19.1      M2-M7             M2 M3 M4 M5 M6 M7     430        185.0 to 196.9
line tag R to station                 0 to 80       1.5 to 10.5       M2-M7             M2 M3 M4 M5           870        676.7 to 829.6
line tag R to context                 0 to 80       42.9 to 58.4      M2-M7             M2 M3 M4 M5 M6        840        646.3 to 701.0
line tag station to tag               10 to 105     78.0 to 91.0      M2-M7             M2 M3 M4 M5 M6 M7     800        578.6 to 701.9
line tag context to tag               25 to 60      27.7 to 53.6      M2-M7             M2 M3 M4 M5 M6 M7     620        581.1 to 679.7
line tag to rf                        105 to 240    211.5 to 233.1    M5-M7 of M2-M7    M2 M3 M4 M5 M6 M7     550        496.9 to 613.3
line tag rf to pins                   0 to 120      3.0 to 14.4       M2-M7             M2 M3 M4 M5 M6 M7     350        416.3 to 481.6
====================================  ============  ================  ================  ====================  =========  ================

* Every length row is inside its plan.
* Three rows whose main layers are M5 to M7 have segments with less than half of their wire
  there: station to row 0 (9 of 384 segments, the worst at 20%), station to row 1 (14 of 384,
  28%) and row 2 to ``rf_*`` (2 of 256, 40%). The issue register to the W queue, row 1 to
  ``rf_*`` and the tag pair to ``rf_*`` now keep every segment at half or more. Where the
  remaining segments put their lower-layer wire was not read.
* One segment missed setup in this report: ``axi_rdata[375]`` to ``read_data_q[375]`` at
  -1.2 ps. That was a fault of the report: it read the constraints before the parasitics, and
  the constraints measure the mean clock arrival, from which the port budgets count, when they
  are read, so the report took another reference register than sign-off. The report of commit
  4e49169 reads the parasitics first. On run 17's final database (same routes as run 14) it
  reads pins to R from +22.9 ps and misses only the three layer rows
  (``runs/017_bus_report_excerpt.txt``).
* Where the three layer rows put their lower-layer wire was read on run 17's final database
  (record ``runs/018_bus_layer_repair.rst``): vertical M3 runs of up to 86 um in the pin
  channels and in the north band, and staircases of 1 to 3 um M3 and M4 pieces where a channel
  is crowded. The fill stage's bus layer repair (``flow/bus_layer_repair.tcl``) moves those
  guides two layers up before its detailed route, for every segment of an M5-to-M7 row that the
  bus report of the routed database reads below 60% there. On run 17's guides it moves 198 runs
  of 71 nets, and expects the worst such segment at 77%. Run 18 carries it: its bus report
  passes with 0 misses, and its worst M5-to-M7 segment is at 60% (station to row 1, row 1 and
  row 2 to ``rf_*``), so the router kept less of the moved length than expected
  (``runs/018_bus_report_excerpt.txt``).

Run 9's routed design, the signed-off state before the seats, missed the plan in 16 rows:
lengths outside their ranges in ten rows (the ``rf_*`` register up to 246.2 um from its pins,
the input register to the pool up to 158.4 um) and six rows with a segment without wire on M5
to M7 (excerpt ``runs/009_bus_report_excerpt.txt``).

Checking the routed design
--------------------------

Run the bus report on the final database with::

  make bus-report

or on another database with ``make bus-report BUS_ODB=path/to/3_place.odb``. On a globally
routed database, ``BUS_GUIDES=1 make bus-report BUS_ODB=path/to/5_1_grt.odb`` reads the layers
from the routing guides and times on the global routes' estimate; it ends with ``BUS REPORT
ESTIMATE`` and fails in every case, since guides are not wires, and it stops with an error on a
database that holds no guides (seen on run 13's ``4_cts.odb``). The report
reads the segment tables above from ``scripts/bus_segments.csv``, so change both together.
For each row it finds the drivers by name, follows each one through the logic to the
receivers that the row names, and times every pair at the SS corner in the functional mode.
On a routed database it reads the extracted parasitics in the ``.spef`` file of the same name
and propagates the clock. On a placed database it estimates parasitics from placement.

A row fails when any of these holds:

- its count of driver and receiver pairs differs from the plan, which shows a missing or
  extra station,
- a segment lies more than 10 um outside its planned length,
- a segment misses setup,
- a segment has a wire off M2 to M7, or less than half of its routed length on M5 to M7 where
  those are its main layers,
- a segment is not routed, so its layers cannot be read.

A missing database, a routed database without parasitics or a table line that cannot be read
stops the report with an error. The report writes ``build/bus/bus_report.txt``, one line per
row, and ``build/bus/bus_segments.csv`` with every segment of every bit, giving its length,
routed length, layers, share on the main layers and slack. The routed length sums the nets of
the timed path, so a net that branches to other receivers counts whole. The report checks
neither hold, which sign-off times at the FF corner, nor the column that a bit keeps to,
except through its length.

On a placed database the report fails, as it must before routing, because no segment is
routed. In the fenced trial placement of run 7 it failed on that alone and on the pool's 18
segments (see Placement against the plan). The routed design with the fences has not been
reported yet.
