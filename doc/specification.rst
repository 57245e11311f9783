Moquegua-MCT specification
==========================

Moquegua-MCT is the load and store completion tracker at the memory port of one shader
cluster. It takes one request per cycle from the coalescer, gives each load and store an ID,
sends it to the L2 fabric over a 512-bit AXI4 master, keeps each wavefront's accesses in four
ordering epochs, buffers the returning lines and delivers one 64-byte line per cycle to the
register-file write arbiter. It is one flat block in ASAP7 at 900 MHz with 18
``fakeram_256x64`` and 2 ``fakeregfile_128x64`` macros. The GPU carries 48 copies, so the
outline is kept as small as a 56% starting utilization allows.

What you see at the ports and registers is specified in the interface document. This
document describes how the block is built: its units, pipelines, floorplan, clocking, reset,
scan and the sizes that follow from them.

The RTL is frozen. The frozen RTL is that of commit 3256ff3, and the outline was derived
from its synthesis (see Floorplan). From here on an RTL change needs a reason from a report,
a review or a failing test, and the outline is derived again only if such a change moves the
synthesized area.

Changes after the freeze:

* Commit 5bae3c2, park queue: a wait-behind bit is cleared when a later entry is written.
  Reason: the gate-level runs of the trial sign-off of run 4 failed from all-ones and random
  starts (a load issued past an unanswered acquire, a fence never reported), and so did the
  RTL bench from the same starts. A bit left from before reset made an older entry wait behind
  a newer one and take its slot. ``make bench-starts`` now runs every bench run from such
  starts. Run 5 synthesized 26,780 um2 of cells (Liberty area) against run 4's 26,744; by
  footprint the cells grew from 13,811 to 13,846 um2, which put run 4's outline at 56.02%,
  so the outline was derived again (see Floorplan).
* Commit dc6b83d, delivery and issue. No line is read while the port reset holds, so that a
  credit granted at the first edge after a two-edge reset is kept. Fences and releases no
  longer wait for an acquire's hold, so that one right behind an acquire is reported 5 cycles
  after the acquire's R beat. Reason: at the two-edge minimum the block lost that credit for
  good, and such a fence was reported after 8 cycles. Run 20 synthesized 26,762.6 um2 of cells
  (Liberty area, 103,283 cells) at the same outline.

Throughput and latency
----------------------

======================================= ================ =====================================
Figure                                  Target           How it is met
======================================= ================ =====================================
Requests issued                         1 per cycle,     One issue decision per cycle, parked
                                        57.6 GB/s        requests bypass the intake head
Lines delivered                         1 per cycle,     Return buffer read decided before
                                        57.6 GB/s        the write, so writes never block it
Read beat to line at the south pins     6 cycles         Pipeline below, no stations
Last response to release at the pins    5 cycles         Pipeline below, no stations
======================================= ================ =====================================

Latency counts rising edges from the edge that accepts the input to the edge at which the
receiver samples the output.

Both rates are measured by the bench's ``workload`` run (``make bench-workload``, seeds 1 and
2): 1.0 request issued per cycle over a mixed window of 6,000 cycles, and 1.0 line delivered
per cycle over a read stream of 3,000 cycles, each 57.6 GB/s at 64 bytes and 900 MHz. The bench
offers a request in every cycle and spreads the requests over 40 wavefronts, so at most 40
wavefronts have accesses in flight. In the mixed window it draws 64.5% loads, 25% stores, 4%
fences, 3% releases, 3% acquires and 0.5% reserved opcodes. Each acquire is followed by a load
or store of its own wavefront, and wavefronts are picked so that at most four requests can park
at once (the request after each of at most two unanswered acquires, and one of each wavefront
with a quota). Up to three wavefronts have quotas of 3 to 6, and 0.2% of the answers are
errors. The bench's fabric answers each access 30 to 50 cycles after its address handshake,
drawn uniformly, in random order among the answers that are due, and holds every ready at 1.
The read stream sends loads alone, each answered 40 cycles after its handshake. The receiver
holds 32 credits and returns each one a cycle after its line. The slot count does not change
these rates as long as no more wavefronts have accesses in flight than there are slots, as in
this run (40 wavefronts, 48 slots).

Past that, a request of a wavefront without a slot waits for one, and the intake stops once
four are parked. The table gives the same run with more wavefronts (``+wavefronts=N``, seed 1)
at 48 slots and at 64 (``make workload-slots``). Requests are the mixed window's rate and lines
the read stream's.

========== ============ ================ ================
Slots      Wavefronts   Requests (GB/s)  Lines (GB/s)
========== ============ ================ ================
48         64           57.600           57.600
48         96           57.072           56.102
48         128          49.142           50.458
64         96           57.600           57.600
64         128          57.091           57.466
========== ============ ================ ================

Units
-----

Each unit is one module in one file under ``rtl/``. SRAMs and clock gates are used only
through their wrappers.

======================= ============================= ===============================================
Module                  Unit                          Contents
======================= ============================= ===============================================
``moquegua_mct``        Top                           Wiring only
``mct_reset``           Reset                         Pin register, stretched port reset, replicated
                                                      two-stage logic reset
``mct_issue``           Issue unit                    Intake register, request pool,
                                                      wavefront-to-slot map, hold, quota and epoch
                                                      checks, issue decision, issue output register,
                                                      AXI queue credit counters
``mct_park_queue``      Request pool                  Seven entries, at most four of them parked,
                                                      with their age order and slot status
``mct_free_list``       ID free lists                 Bitmap with a prefetched free ID. One instance
                                                      per context bank for load IDs (256 each), one
                                                      for store IDs (128)
``mct_scoreboard``      Ordering scoreboard           Per slot: four 10-bit epoch counters, total
                                                      counter, oldest and current epoch, completed
                                                      boundaries, wavefront. Token registers,
                                                      counter update, drain and retirement, release
                                                      output register
``mct_axi_master``      AXI master                    AR, AW and W queues with head registers, R and
                                                      B input registers, ``axi_rready``,
                                                      ``axi_bready``, credit returns
``mct_response``        Response unit                 Return station, context read address, store
                                                      context (128 flop entries), decrement token
                                                      sources, tag word
``mct_context_table``   Context table                 Two ``mct_regfile_128x64`` banks, write
                                                      collision delay
``mct_return_buffer``   Return buffer                 Eighteen ``mct_sram_256x64`` in two halves,
                                                      address multiplexers, half multiplexer
``mct_delivery``        Delivery scheduler            Ready and free bitmaps, pick register, write
                                                      steering, credit counter, ``rf_*`` register,
                                                      load ID release
``mct_register_port``   Register port                 Four-phase handshake, 128 quota registers,
                                                      status registers
``mct_sram_256x64``     Wrapper                       ``fakeram_256x64``
``mct_regfile_128x64``  Wrapper                       ``fakeregfile_128x64``
``mct_clock_gate``      Wrapper                       ``ICGx1_ASAP7_75t_L``, test enable on
                                                      ``scan_enable``
======================= ============================= ===============================================

Unit boundaries
~~~~~~~~~~~~~~~

The signals that cross between units are listed here so that each unit can be built and
tested on its own. A name ending in ``_q`` is a register output. Cycle names follow the
pipeline tables below.

====================================== =========================== ==============================================
Signals                                From, to                    Meaning
====================================== =========================== ==============================================
``reset_pin_q``                        reset to delivery           Pin register, active high. Clears the credit
                                                                   counter only.
``reset_port``                         reset to every port flop    OR of the pin register and three delay stages.
                                                                   Holds readies, valids and ``cfg_acknowledge``
                                                                   low until the logic behind them is out of
                                                                   reset.
``reset_logic_q[3:0]``                 reset to every unit         Four copies of the second pipeline stage, one
                                                                   per region (south, north, field, west)
``issue_valid_q``, ``issue_store_q``,  issue to AXI master,        Issue output register, the northbound request
``issue_acquire_q``, ``issue_id_q``,   context table, response     bus. ``issue_id_q`` is the load ID, or the
``issue_address_q``, ``issue_data_q``, unit                        store ID in bits ``[6:0]``. The context and
``issue_strobe_q``,                                                store context are written from it.
``issue_wavefront_q``,                                             ``issue_slot_q`` is the token register's slot,
``issue_epoch_q``, ``issue_dest_q``,                               loaded at the same edge.
``issue_slot_q``
``ar_credit_q``, ``aw_credit_q``,      AXI master to issue         One pulse per queue entry that leaves its
``w_credit_q``                                                     queue
``token_*_q``                          issue to scoreboard         Issue token: valid, slot, kind (access,
                                                                   fence, release), epoch, allocate, wavefront.
                                                                   Applied one edge after it is registered.
``slot_total_q``,                      scoreboard to issue         Registered per-slot state: total outstanding,
``slot_epoch_full_q``,                                             no boundary free for a fence, idle, and the
``slot_idle_q``,                                                   wavefront that holds the slot. The issue unit
``slot_wavefront_q``                                               adds the tokens still in flight to it.
``hold_clear``                         scoreboard to issue         Slot whose acquire's R beat has been accepted
``read_valid_q``, ``read_id_q``,       AXI master to response,     R input register (cycle t). The error is
``read_data_q``, ``read_fault_q``,     context table, delivery     formed in the response unit from the fault
``read_last_q``                                                    bit and the last bit.
``write_response_*_q``                 AXI master to response      B input register (cycle t)
``station_*_q``                        response to return buffer   Return station (t+1): line, load ID, error
``context_read_data``                  context table to response,  Context word of the beat in the station, from
                                       scoreboard, return buffer   the macro (t+1)
``r_token_*``, ``b_token_*_q``         response to scoreboard      Decrement sources (t+1): valid, slot, epoch,
                                                                   acquire
``buffer_read_*_q``,                   delivery to return buffer   Read and write lines for the next edge
``buffer_write_*_q``
``buffer_read_data``,                  return buffer to delivery   Line and tag word of the half read (t+4)
``buffer_read_tag``
``load_free_*``, ``store_free_*``      delivery, response to       IDs given back
                                       free lists
``quota_q``, ``quota_write_*_q``       register port to issue      128 quota registers, and the write that
                                                                   changes one of them
``status`` inputs                      every unit to register port Counts for the status registers
====================================== =========================== ==============================================

Pipelines
---------

Line return
~~~~~~~~~~~

========= ======================================================================= ===============
Edge      Stage                                                                   Place
========= ======================================================================= ===============
t         R input register accepts the beat. The delivery scheduler learns that   north band
          a write is due at t+2.
t+1       Return station holds the line. Context table read by the beat's ID.     north band
          Read and write lines for t+2 registered by the scheduler.
t+2       Line and tag word written to a free line of the half that is not read   macro field
          at this edge. Ready bit set.
t+3       Pick register loaded                                                    south band
t+4       Return buffer read                                                      macro field
t+5       ``rf_*`` output register loaded, load ID given back                     south band
========= ======================================================================= ===============

The receiver samples ``rf_valid`` at t+6. The scheduler decides the read first. The arriving
line is then written to the other half. That half always has a free line, because the block
never has more than 512 loads outstanding and a half is read in preference when it is the
only one with room.

Release
~~~~~~~

========= ======================================================================= ===============
Edge      Stage                                                                   Place
========= ======================================================================= ===============
t         R or B input register accepts the last response of the epoch            north band
t+1       Context read (loads) or store context register (stores)                 north band
t+2       Decrement token register, after the slot decode                         south band
t+3       Counter register: update, drain detection, retirement                   south band
t+4       ``release_*`` output register                                           south band
========= ======================================================================= ===============

The receiver samples ``release_valid`` at t+5.

Issue
~~~~~

========= ======================================================================= ===============
Edge      Stage                                                                   Place
========= ======================================================================= ===============
i         Request input register, wavefront-to-slot map looked up                 south band
i+1       Request written to the pool                                             south band
i+2       Slot status of each pool entry registered                               south band
i+3       Issue decision: ID taken, issue token and issue output register loaded  south band
i+4       AR, AW and W queues written, context and store context written          north band
i+5       Earliest AXI handshake                                                  north band
========= ======================================================================= ===============

The requirements set no limit on the issue path. Without contention a request reaches its
AXI handshake at edge i+5, and the interface states that bound so that the testbench holds
it. ``req_ready`` is registered and falls when the pool has no free entry. The queues return
a credit one edge after an entry leaves, and the credit reaches the issue unit one edge
later, so the credit loop is four cycles and each queue holds four entries, head register
included.

Ordering scoreboard
-------------------

Each of the ``WAVEFRONT_SLOTS`` slots (48) holds four 10-bit epoch counters, a 10-bit total
counter, the oldest and current epoch numbers, a kind bit for each epoch, a release pointer
with a pending bit, and the wavefront that holds the slot. A boundary is the point between
two epochs where a fence or release stands.

In every cycle the scoreboard applies one issue token and two decrement tokens (one from R,
one from B). An access token increments the counter of its epoch and the total. A fence or
release token advances the current epoch and records the boundary's kind. Each decrement
token decrements its epoch's counter and the total. All three may hit one counter, so its
change lies between -2 and +1.

In the same cycle the scoreboard finds, from the oldest epoch forward, every epoch that has
drained (counter zero after the update) and is not the current epoch, and retires them all
at once. The oldest epoch moves past them, and the boundary after each retired epoch is
complete. The completed boundaries of a slot are those from its release pointer up to its
oldest epoch, and the pending bit is set while there is one. The release output register
takes one completed boundary per cycle, from the pending slots in round-robin order, and
moves that slot's pointer on by one, so a slot's completions leave oldest first. Note that
when the release port is busy a slot can hold four completed boundaries with its oldest and
current epochs equal. A search that started after the current epoch would then report a
younger fence first, which the pointer avoids. A fence that would open a fifth epoch, or
reuse a boundary whose completion has not yet left the release port, waits.

A slot is idle when its counters are zero, its oldest epoch is its current epoch and its
pending bit is clear. The last condition matters because a slot
given back with a completion still waiting would have that completion reported with the
wavefront of the slot's next owner.

The counters cannot overflow. At most 512 loads and 128 stores are outstanding, and a store
ID is given back three edges before its decrement reaches the counter, so a counter can reach
643, which is below 1,023.

Issue unit and request pool
---------------------------

A request is written once from the input register into a pool of seven entries and stays
there until it issues. An entry is either on the intake, in acceptance order, or parked, and
at most four entries are parked. The decision issues at most one request per cycle: the
oldest eligible parked entry, else the intake head, else the entry behind the head. The
entry behind the head may issue only when nothing older of its wavefront is in the pool,
because only requests of different wavefronts may overtake each other. A head that must wait
is parked in the same cycle. The rules for waiting are those of the interface document.

Each entry reads its slot's status again in every cycle through a pre-decoded select and
compares the total against its quota, so the decision reads only registered flags. When the
decision gives a slot to a wavefront, the younger entries of that wavefront take it at the
same edge.

The issue unit keeps its own copy of the current epoch and the hold bit of each slot,
because it changes them at the decision. The scoreboard's copies lag by one edge. The issue
unit adds the token in flight to the scoreboard's total when it checks a quota, and does
not subtract decrements still in flight, so a stale total can only delay a request. A fence
behind a fence of the same slot that is still in flight is parked, which is rare and only
costs a cycle or two. The acquire hold stops the wavefront's loads, stores and acquires, but
not its fences and releases. It is cleared at t+3 by the R decrement token and reaches the
slot status of the pool entries at t+4, so the wavefront's next request can issue from t+5.

A slot is given back by the issue unit when the scoreboard reports it idle, no token in
flight names it, the wavefront has no request in the pool, and the decision does not use it.
The lowest such slot is given back, one per cycle. A request still in the input register
does not hold its wavefront's slot, so it may find the slot gone and take a new one.

Load IDs come from two free lists, one for each context bank. A load issued in the cycle
after another load takes its ID from the other bank, so that a context write delayed by a
collision never meets the next one. When only one bank has a free ID, loads to that bank
issue every second cycle.

Pool size
~~~~~~~~~

A request parks behind an acquire for one L2 round trip, about 40 cycles. In the sustained
workload one request in 32 is an acquire followed by a request of its wavefront, so about
40 / 32 = 1.25 requests are parked at a time. A quota-limited wavefront parks at most one
request at a time in that workload. Four parked entries give more than twice the expected
need. The three intake entries cover the registered ``req_ready`` (two entries) and one more
for the cycle in which a parked request issues ahead of the intake head, so the intake can
fall behind by one request and catch up in a later cycle. With six entries the workload lost
14 issue cycles in 6,000, and with seven it loses none.

Context table
-------------

Load ID ``L`` owns context entry ``L``: bank ``L[8]``, row ``L[7:1]``, word ``L[0]``. Each
entry holds 32 bits: the slot (6), acquire flag (1), epoch (2), wavefront (7) and destination
tag (16). The slot is carried so that the decrement token needs only a six-bit decode after
crossing the macro field, where a wavefront-to-slot lookup and compare left no room in the
release pipeline's cycle. This limits ``WAVEFRONT_SLOTS`` to 64. The store context holds the
slot and epoch of each store ID.
The two words of a row are written by bit mask. A read and a write of one row at the same
edge give no valid read data in a two-port memory, so a write that meets the read of its
row is held one cycle in a delay register of its bank and written at the next edge. The
behavioural model of the wrapper returns unknown data for such a read.

Return buffer and delivery scheduler
------------------------------------

Each half holds 256 lines in eight data macros (64 bits each) and one tag macro. The tag
word holds the load ID (9), error (1), wavefront (7) and destination tag (16). The scheduler
keeps, for each half, a ready bitmap and a free bitmap, a round-robin pointer and a count of
free lines.

For the read at the next edge the scheduler needs a credit and a ready line. When only one
half holds ready lines it reads that half. When both do it reads them alternately, except
that when a line arrives at the next edge and the half that would receive it has no free
line, it reads that half. Within a half it reads the first ready line after the last one
read. The arriving line is written to the first free line of the half that is not read. With
no read, the arriving line goes to the half with more free lines.

Reset
-----

The reset arrives synchronized by the cluster and is registered at the pin. Three more
stages follow the pin register. The port reset, the OR of all four, drives every handshake
flop. The logic reset is the second stage, replicated four times for the regions of the
floorplan. The port flops therefore stay in reset for one edge after the logic behind them
is released, whatever the length of the pin reset, and no request queued before the reset
can reach the fabric after it. The credit counter is cleared by the pin register alone, so
that a credit in the first cycle after reset is counted. The delivery scheduler reads no line
while the port reset holds, because the ready bitmaps are cleared only by the logic reset and
a read decided from their old contents would take a credit and deliver nothing. Every flop has
a synchronous reset or none.

Floorplan
---------

The outline is a 2:1 rectangle with its long side north-south, sized so that the synthesized
cells and the macros fill at most 56% of the core, with a pin margin of 2 um outside the core.
It was set at RTL freeze from run 4's synthesis (27,013 um2 of footprints, die 158.5 x
317.0 um) and derived again after the park-queue fix, whose synthesis in run 5 covers
13,846 um2 by its cells' footprints, with 13,202 um2 of macros (27,048 um2 together): on
run 4's die that read 56.0% (56.02), over the target, in the floorplan check of a clean
checkout. The die of 158.6 x 317.2 um is the smallest 2:1 die on a 0.1 um step whose core,
cut to whole rows and sites, holds them at or under 56%: the core is 154.5 x 312.9 um
(48,363 um2), filled to 55.9% (55.93). Coordinates count from the south-west
corner of the die.

=============== ================ ===========================================================
Region          y (um)           Contents
=============== ================ ===========================================================
North band      253.2 to 314.8   AXI queues and input registers under their pins, response
                                 unit, context table banks above the centre column with
                                 their pins facing each other
Macro field     103.2 to 253.2   Three rows of three return buffer pairs, rows 42 um high
                                 with corridors of 12 um
South band      2 to 103.2       Request input register and pool under the ``req_*`` pins,
                                 issue unit, scoreboard, delivery scheduler and ``rf_*``
                                 register, register port in the west
=============== ================ ===========================================================

A pair holds one 64-bit slice in both halves. The half 0 macro (MY) faces the half 1 macro
(R0) across a pin channel that takes the width the core leaves: the pair pitch is a third of
the core width, 51.5 um, so each channel is 51.5 - 2 x 16.72 = 18.0 um. The backs of
neighbouring pairs abut and the outer pairs are flush with the core edges. Column 0 holds
slices 0 to 2, the centre column slices 3 and 4 and the tag pair on top, next to the context
table, and column 2 slices 5 to 7. The channel holds the address multiplexers, write drivers,
half multiplexer and the hold buffers of its pair.

The coalescer, line return and release pins are on the south edge and the AXI4 pins on the
north edge, on M5 and M7. The data and strobe pins of a slice sit over or under the column
that carries it, and the AR, AW and B channels at the centre of the north edge. The register
port, clock, reset and scan pins are on the west edge on M4 and M6, with the clock pin at the
middle. Signals route on M2 to M7, and M8 and M9 carry the supply.

Power grid
~~~~~~~~~~

The rails run on M1 and M2. A VDD and a VSS strap of 1.6 um on M9 run north-south over the
middle of every macro and every pin channel, nine pairs across the core, and these straps are
the block's supply pins. Via stacks hang from the M9 straps alone, down to the rails and to
the macros' M4 supply stripes. A stack hung from M8 would run along the rails and cut every
M5 and M7 track under it. No strap runs on M5 to M7, which stay for the buses.

The grid script also asks for one narrow M8 pair (0.48 um) along the middle of each macro row,
connected only to M9, and the floorplan removes the cell rows under it, because an M9 stack
cannot pass through an M8 strap. pdngen lays none of these straps: run 7's floorplan database
holds 4,636 VDD and 4,663 VSS shapes on M8, all of them stack pads, and no strap. In a trial
with only the M8-to-M9 connection the straps appeared, so pdngen drops them where the stacks
to the macros and rails meet them. The drop at SS (2.72% in run 6) was read on this grid
without M8 straps, so the rows removed for them are a loss of area that the next floorplan
change should take back.

pdngen gives each stack 14 cut columns, which makes its pad on every layer from M3 to M7
1.5 um wide, at every rail, 0.54 um apart: under each strap no wire of the pad's direction
passes, which on M3 takes about 40 tracks a strap over the whole height of the core. In the
trial route of run 4, 9,827 of the router's 9,841 M3 shorts lay in bands under the strap
pairs (binned at 0.5 um against their 17.16 um pitch), and the full sign-off run failed drc on the M7 pads (M7.W.2, 0.64 um maximum
width). Before detailed routing the flow therefore sets every supply via definition that
lands on M3 to M7 to five columns, 0.49 um pads (``flow/supply_vias.tcl``); the M1-M2 rail
vias stay as they are. The grid script is left as it is in this run, since a change there
restarts the flow at the floorplan; the same five columns in its connect statements
(``-max_columns``) are the next change to the grid. The static drop at SS on the
workload's activity, fed from the M9 straps, was 2.69% on VDD and 1.70% on VSS in the full
sign-off run of run 4 with 14-column stacks, against 3%.

Clock, scan and clock gating
----------------------------

There is one clock, ``clk``, and no crossing. Clock gates sit on every wide register group
that has a valid: the request pool entries, issue output register,
W queue entries, return station, ``rf_*`` register and the R input register's data. Each
gate is an integrated cell behind ``mct_clock_gate``, with its test enable on
``scan_enable``. Every flop becomes a scan flop on one of 16 chains. The chains are cut by
place after global placement, each a horizontal strip with both ends on the west edge. Once
the tree is built, each chain is stitched again leaf by leaf: it keeps its flops, ports and
length, and the flops of one leaf net follow one another, in the order of the leaf groups'
mean position on the first stitch. Neighbours on different leaves can differ by tens of ps
of clock arrival, and in run 4 the shift paths between them took 10,254 of the 12,947 hold
cells; restitched, run 5's chains change leaf 3,308 times instead of 14,813. Each
``scan_out`` leaves through a port buffer.

One clock tree of BUFx12 cells serves the registers and the macros. The tree builder would
put the macros on a tree of their own, clocked well ahead of the registers, so their clock
pins are taken off before the tree is built and each is hung on the leaf of the register
tree nearest to it that clocks flip-flops. The constraints are read again once the tree
exists, so that the port budgets count from the registers' mean clock arrival, and setup and
hold are then repaired at the slow and the fast corner. Hold repair may use the HB delay
cells, which the platform otherwise bars.

After detailed routing an ECO (``flow/eco.tcl``) runs in the router's own session. It
extracts the routed wires, reads them for each corner, and mends what is left. The driver of
each net with a data pin over 300 ps of slew at SS is upsized once, to the next stronger cell
of its function. Each endpoint within 15 ps of a hold miss gets up to six delay cells, one at a
time, on the endpoint or on earlier pins of its worst hold path, and a cell is kept only while
the setup slack at its pin stays at 8 ps or more. Endpoints within 8 ps of a setup miss are
resized, without new buffers. Flip-flop clock pins over 70 ps of slew at SS are reported and
not edited. Only new and resized cells move, unless they find no room among the others. The
router then runs again. It starts every call from the global routes of all nets, so the ECO's
route costs a whole detailed route, and with nothing to mend the ECO leaves the routed database
as it is.

At the start of the fill stage the routed database is extracted again, and five repairs run
before one detailed route of the nets that they touch (``flow/drc_repair.tcl``). The cells at
the router's last violations are mirrored in their own sites. Each level net of the clock tree
(a net driven by a tree buffer whose loads are tree buffers or clock gates) with a load pin over
200 ps of slew at any corner has its driving buffer moved toward its loads until the predicted
slew is 100 ps or less, or to the point of the lowest predicted slew under 200 ps, and no
farther than the paths into its subtree and its gates' enables keep 8 ps of setup slack, with
the port budgets read again from the routed tree's mean clock arrival. Before the move,
each endpoint outside the subtree whose hold slack from it is below the predicted clock shift
plus 20 ps gets delay cells (``flow/clock_slew_repair.tcl``). A level net whose subtree holds a
register on a port path more than 40 ps after the mean flop clock arrival, at the flow's slow or
fast corner on that extraction, is moved in the same way to the first point where that register
is predicted within 40 ps at both, unless a net above it in the tree moves for its slew, and
stays where no point gains 5 ps. Each signal net with a load pin
over 300 ps of slew at SS gets a BUFx12f (``flow/data_slew_repair.tcl``). Behind a register or a
gate weaker than x4 the buffer stands beside the driver and takes every load, and behind a
stronger driver it takes the farther half of the loads from their centroid. Each endpoint with
less than 10 ps of hold slack then gets up to six delay cells, one at a time, each on the worst
hold path as read after the last, on the first pin from the launching register onward whose
setup slack stays at 8 ps or more (``flow/hold_repair.tcl``). The bus
nets of each segment planned on M5 to M7 that has less than 60% of its length there have their
vertical M3 and horizontal M4 runs of 2 um or more moved two layers up
(``flow/bus_layer_repair.tcl``). Where the route leaves violations, it is called again from
the routed state once, and a pin without an access point (``DRT-1231``) has its net and the
signal nets of the cells within 2 um of its cell routed again in a new call, at most three calls. After the filler cells, a threshold-voltage ECO
(``flow/eco_vt.tcl``) swaps cells on the worst path of each endpoint within 5 ps of a setup
miss to their SLVT twins, in up to four passes, leaving the clock tree alone. A swap is kept
only if it raises the endpoint's setup slack and leaves the hold slack through the cell at 2 ps
or more at SS, TT and FF, or no lower than before. It moves no cell and changes no wire.
Then a hold ECO (``flow/hold_eco.tcl``) reads that ECO's database and the extraction that it
read: with the filler cells removed and the supply stack columns blocked again, signal nets with
a load pin over 300 ps of slew at SS are split by the data slew repair above and endpoints with
less than 10 ps of hold slack at the flow's slow or fast corner get delay cells by the hold
repair above, legalized with every other cell locked; the bus layer repair runs on a bus report
of the filled database, the touched nets are routed again as in the fill stage, and the filler
cells are placed again. The final stage reads its database.

The detailed router stops after iteration 5, its last guide-tile iteration: in run 5 its
stubborn-tile iteration 6 grew past the machine's memory with 50 violations left, all on M3
beside the supply stacks' pads. Placement blockages 0.8 um wide keep the cells out from under
each column of stacks (``flow/stack_blockages.tcl``), and the ECO destroys the wires of every
net that the router's last report names and routes them with its own edits.

Sign-off
--------

The block is signed off by the ``signoff`` command with its two modes (functional and scan
shift) at the SS, TT and FF corners. The block is flat, with no hardened partition, so the
flat timing across a hierarchy that the requirements name has nothing to join and is not
run. The checks that the command does not make are the project's own scripts, which
``make signoff`` runs after it:

============================ ===========================================================
Target                       What it checks
============================ ===========================================================
``make scan-shift``          A pattern shifted through each of the 16 chains on the final
                             netlist comes out of its ``scan_out`` with the chain's polarity
``make four-state``          No control output is unknown after reset in a four-state
                             simulation of the final netlist
``make report-utilization``  Die, core and utilization of the final database
``make report-vt``           SLVT at most 32% of the cells
``make report-clock``        Insertion delay and skew, and the port registers of each edge
                             against the mean clock arrival
``make bus-report``          Length, layer and slack of each register-to-register segment
                             of both buses, against the bus plan
============================ ===========================================================

Sizes
-----

========================================= ========= ==================================================
Item                                      Value     Derivation
========================================= ========= ==================================================
Load IDs                                  512       One per return buffer line
Store IDs                                 128
Wavefront slots                           48        Nearest to 50,000 cells of 48 to 64 (run 1)
Epoch counter width                       10 bits   640 accesses at most outstanding
Request pool                              7         Four parked and three intake, see above
AXI queue depth                           4         Four-cycle credit loop
Usable path at SS                         1,020 ps  1,111 ps less 33 ps uncertainty and 5% derate
========================================= ========= ==================================================
