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

The figures come from run 4, on its outline, a die of 158.5 x 317.0 um; the outline derived
again after the park-queue fix (158.6 x 317.2 um) is 0.1 um wider and 0.2 um taller, which
moves no station or corridor by more than that. The
floorplan, corridors and tracks were read from its floorplan database (``2_floorplan.odb``),
and the station positions, lengths and slacks from its placed database (``3_place.odb``).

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
column counts edges as the specification's pipeline tables do. The store data bus passes
these stations.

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
     - South band
     - 2.3 to 27.7
   * - i+1
     - Request pool, seven entries
     - ``u_issue.u_park_queue.g_entry[*].data`` and ``.strobe``
     - South band
     - 3.6 to 57.1
   * - i+3
     - Issue output register
     - ``u_issue.issue_data_q``, ``issue_strobe_q``
     - South band
     - 5.8 to 72.2
   * - i+4
     - W queue, three tail entries and the head
     - ``u_axi_master.g_queue[2].g_gated.g_tail[*].entry_q``, ``g_queue[2].head_q``
     - North band
     - 255.0 to 311.2 (tail), 259.9 to 314.1 (head)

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
     - North band
     - 216.7 to 314.4, 71 of 512 in the field
   * - t+1
     - Return station and context read
     - ``u_response.station_line_q``, and ``station_id_q``, ``station_error_q`` and the context table banks for the tag
     - North band
     - 201.0 to 309.3, 145 of 512 in the field
   * - t+2 to t+4
     - Return buffer pair, written at t+2 and read at t+4
     - ``u_return_buffer.g_half[*].g_slice[*]`` and ``g_half[*].u_tag_sram``
     - The slice's pair
     - Fixed by the floorplan
   * - t+5
     - ``rf_*`` register
     - ``u_delivery.rf_data``, and ``rf_wavefront``, ``rf_dest``, ``rf_error``, ``load_free_id_q`` for the tag
     - South band
     - 2.8 to 214.5, 254 of 512 in the field (tag 32 of 33)

Layers and corridor
-------------------

Each bit runs north-south inside its slice's column. Over the macros it rides M5 or M7, and
M6 carries the short jogs into the pin channels and corridors. The M2 to M4 tracks in the
channels are left to the pair logic (address multiplexers, write drivers, half multiplexer
and hold buffers). A bit drops to M2 to M4 only near its registers and pins. The plan does not
bind either bus to M5 or M7, because each layer alone has room for both. The repeaters come
from the flow's buffering. The three crossings examined in the placed database, of 175 to
306 um, carry one or two buffers each.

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
slack is the placement's slack fitted against length and taken at the planned maximum, or the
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
     - 2.4 to 29.0
     - 557 to 579
   * - Input register to pool
     - 4,032
     - 0 to 120
     - M2 to M7
     - 1,035
     - 750
     - 0.6 to 46.0
     - 825 to 947
   * - Pool to issue register
     - 4,032
     - 0 to 120
     - M2 to M7
     - 1,035
     - 630
     - 0.3 to 34.4
     - 812 to 943
   * - Issue register to W queue
     - 2,304
     - 150 to 330
     - M5 to M7
     - 1,035
     - 610
     - 204.2 to 312.0
     - 624 to 765
   * - W tail to head
     - 1,728
     - 0 to 80
     - M2 to M7
     - 1,035
     - 830
     - 0.5 to 57.9
     - 836 to 913
   * - Head to pins
     - 576
     - 0 to 80
     - M2 to M7
     - 520
     - 320
     - 2.8 to 58.1
     - 341 to 418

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
     - 3.0 to 103.3
     - 390 to 474
   * - R register to station
     - 512
     - 0 to 80
     - M2 to M7
     - 1,035
     - 850
     - 0.3 to 93.1
     - 858 to 978
   * - Station to row 0 pairs
     - 384
     - 110 to 230
     - M5 to M7
     - 1,030
     - 680
     - 82.7 to 205.0
     - 693 to 834
   * - Station to row 1 pairs
     - 384
     - 55 to 175
     - M5 to M7
     - 1,030
     - 760
     - 6.7 to 141.7
     - 781 to 893
   * - Station to row 2 pairs
     - 256
     - 0 to 120
     - M2 to M7
     - 1,030
     - 790
     - 3.4 to 89.9
     - 796 to 899
   * - Row 0 pairs to ``rf_*`` register
     - 384
     - 0 to 155
     - M2 to M7
     - 1,035
     - 650
     - 33.5 to 135.1
     - 650 to 741
   * - Row 1 pairs to ``rf_*`` register
     - 384
     - 50 to 210
     - M5 to M7
     - 1,035
     - 580
     - 2.6 to 175.3
     - 598 to 790
   * - Row 2 pairs to ``rf_*`` register
     - 256
     - 105 to 265
     - M5 to M7
     - 1,035
     - 440
     - 3.2 to 54.6
     - 718 to 789
   * - ``rf_*`` register to pins
     - 512
     - 0 to 120
     - M2 to M7
     - 580
     - 370
     - 3.4 to 231.6
     - 214 to 473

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
     - 4.7 to 45.4
     - 450 to 473
   * - R register to station
     - 11
     - 0 to 80
     - M2 to M7
     - 1,035
     - 870
     - 18.0 to 76.8
     - 870 to 924
   * - R register to context read address
     - 14
     - 0 to 80
     - M2 to M7
     - 1,030
     - 840
     - 8.9 to 26.5
     - 864 to 878
   * - Station to tag pair
     - 20
     - 10 to 105
     - M2 to M7
     - 1,030
     - 800
     - 3.2 to 50.5
     - 853 to 896
   * - Context banks to tag pair
     - 184
     - 25 to 60
     - M2 to M7
     - 1,030
     - 620
     - 27.7 to 53.6
     - 627 to 692
   * - Tag pair to ``rf_*`` register
     - 66
     - 105 to 240
     - M5 to M7
     - 1,035
     - 550
     - 2.1 to 217.2
     - 574 to 790
   * - ``rf_*`` register to pins
     - 24
     - 0 to 120
     - M2 to M7
     - 580
     - 350
     - 18.9 to 216.9
     - 256 to 449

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

On the placed database the store data bus keeps to the plan in every segment. The line bus
does not, because placement drew part of its band stations into the pin channels and
corridors next to their pairs.

==================================  ==================================
Station                             In the field (y 103.2 to 253.2)
==================================  ==================================
R input register                    71 of 512
Return station                      145 of 512
``rf_*`` register, data             254 of 512
``rf_*`` register, tag              32 of 33
==================================  ==================================

The return station drives both macros of its pair and the ``rf_*`` register is driven by
both, so the wire-length term of placement most likely pulls them toward the pair, and the
R register follows its station. Length moves from the crossings to the port segments, and
nine rows fall outside the plan.

=================================  ==============  ===============  ==================
Segment                            Planned (um)    Placed (um)      Segments outside
=================================  ==============  ===============  ==================
Pins to R register                 0 to 80         3.0 to 103.3     49 of 512
R register to station              0 to 80         0.3 to 93.1      3 of 512
Station to row 0 pairs             110 to 230      82.7 to 205.0    58 of 384
Station to row 1 pairs             55 to 175       6.7 to 141.7     80 of 384
Row 1 pairs to ``rf_*`` register   50 to 210       2.6 to 175.3     245 of 384
Row 2 pairs to ``rf_*`` register   105 to 265      3.2 to 54.6      256 of 256
``rf_*`` register to pins          0 to 120        3.4 to 231.6     254 of 512
Tag pair to ``rf_*`` register      105 to 240      2.1 to 217.2     64 of 66
Tag ``rf_*`` register to pins      0 to 120        18.9 to 216.9    23 of 24
=================================  ==============  ===============  ==================

Every one of these segments still meets setup at placement, the port segments with 214 ps
or more. To bring the placement to the plan, the flow must hold these registers in their
bands. The other way is to widen this plan and the specification's pipeline places together,
which gives up the short port segments that keep the port budgets independent of the field.

Checking the routed design
--------------------------

Run the bus report on the final database with::

  make bus-report

or on another database with ``make bus-report BUS_ODB=path/to/3_place.odb``. The report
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

On the placed database the report fails, as it must before routing. No segment is routed,
and the nine line rows above lie outside the plan. The routed design has not been reported
yet.
