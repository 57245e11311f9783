Moquegua-MCT interface
======================

Moquegua-MCT sits between a shader cluster's coalescer and the L2 fabric. You send it loads,
stores, fences, releases and acquires, one per cycle. It sends each load and store to the
fabric over an AXI4 master, counts what each wavefront still has outstanding in four ordering
epochs, reports each completed fence or release on the release port, and returns every loaded
64-byte line to the register-file write arbiter over a credit interface. This document gives
every port and register, and the outcome wherever two requests meet on one address or one
resource. It is written so that you can build a checking testbench from it alone.

Every port is synchronous to ``clk``. Every input is registered at the pin before any logic,
and every output comes from a flop, except the three AXI readies ``axi_awready``,
``axi_wready`` and ``axi_arready``, which act in the cycle in which they are sampled.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ========================================================
Port                Dir   Width  Function
=================== ===== ====== ========================================================
``clk``             in    1      Clock, 900 MHz in functional mode, 100 MHz in scan shift
``rst_n``           in    1      Reset, active low, synchronous to ``clk``
``scan_enable``     in    1      Scan shift enable, held at 0 in functional mode
``scan_in``         in    16     Scan chain inputs
``scan_out``        out   16     Scan chain outputs
=================== ===== ====== ========================================================

Coalescer request (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ========================================================
Port                Dir   Width  Function
=================== ===== ====== ========================================================
``req_valid``       in    1      A request is offered
``req_ready``       out   1      The block accepts the offered request
``req_opcode``      in    3      Kind of request, see the table below
``req_address``     in    48     Byte address of the 64-byte line, ``[5:0]`` zero
``req_wavefront``   in    7      Issuing wavefront, 0 to 127
``req_dest``        in    16     Destination tag of a load, returned on ``rf_dest``
``req_data``        in    512    Store data, byte ``b`` on bits ``[8b+7:8b]``
``req_strobe``      in    64     Store byte strobes, bit ``b`` enables byte ``b``
=================== ===== ====== ========================================================

A request is transferred at a rising edge at which ``req_valid`` and ``req_ready`` are both
1. Once you raise ``req_valid`` you must hold it and every field until the transfer. The
block may raise and lower ``req_ready`` at any time, and it never waits for ``req_valid``
before raising ``req_ready``.

=========== ========== ==============================================================
Opcode      Name       Effect
=========== ========== ==============================================================
0           load       Reads one line. The line returns on ``rf_*``.
1           store      Writes the bytes of one line that ``req_strobe`` enables.
2           fence      Opens a new epoch. Completes when every older epoch has drained.
3           release    As fence. Its completion is reported with ``release_kind`` = 1.
4           acquire    A load that also holds its wavefront's later loads, stores and
                       acquires until its own read data has been accepted from the
                       fabric.
5 to 7      reserved   Accepted and discarded. They have no effect on any port.
=========== ========== ==============================================================

``req_dest`` is used only by loads and acquires, ``req_data`` and ``req_strobe`` only by
stores, and ``req_address`` only by loads, acquires and stores.

Line return (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ========================================================
Port                Dir   Width  Function
=================== ===== ====== ========================================================
``rf_valid``        out   1      A line is delivered in this cycle
``rf_data``         out   512    Line data, as received from the fabric
``rf_wavefront``    out   7      Wavefront of the load
``rf_dest``         out   16     ``req_dest`` of the load
``rf_error``        out   1      The fabric answered SLVERR or DECERR, or the beat lacked
                                 ``axi_rlast``. ``rf_data`` is then what the fabric sent.
``rf_credit``       in    1      One credit returned by the receiver in this cycle
=================== ===== ====== ========================================================

``rf_valid`` is a one-cycle transfer with no ready. The block keeps a credit counter, which
reset sets to zero. Each cycle in which ``rf_credit`` is 1 adds one credit and each line
delivered takes one. The block never delivers a line without a credit. The receiver grants
one credit for each free entry once it leaves reset, and one more each time it frees an
entry. It may hold at most 63 credits unspent at the block. The receiver must be reset by
``rst_n`` together with the block, so that both sides restart with no credit.

Every load and acquire returns exactly one line. Lines are delivered in any order. A load
that is issued, answered and delivered without contention takes 6 cycles from the edge at
which its read beat is accepted at the north pins to the edge at which the receiver samples
``rf_valid``. Contention here means another line that is ready for delivery at the same
time, or no credit.

Release (south edge)
~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ======================================================
Port                  Dir   Width  Function
===================== ===== ====== ======================================================
``release_valid``     out   1      The completion of a fence or release is reported in
                                   this cycle
``release_wavefront`` out   7      Wavefront of the fence or release
``release_kind``      out   1      0 for a fence, 1 for a release
===================== ===== ====== ======================================================

Each fence and each release is reported exactly once, and those of one wavefront in the
order in which they were accepted. Completions of different wavefronts are reported in
round-robin order over the wavefront slots, so a completion waits behind at most
``WAVEFRONT_SLOTS`` - 1 reports of other wavefronts. A fence or release completes when every
access of its wavefront that was accepted before it has been answered by the fabric (R beat
or B response accepted). It does not wait for the delivery of the loaded lines on ``rf_*``, so
``release_valid`` can be seen before the lines of the drained epoch. Without contention,
``release_valid`` is sampled 5 cycles after the edge that accepts the last response of the
drained epoch, or 6 cycles after the edge that accepts the fence or release, whichever is
later. Contention here means that the fence or release waits under the issue rules or behind
an earlier fence or release of its wavefront that has not been reported, that another
completion waits for the release port, or that several epochs of the same wavefront complete
together, which leave one per cycle.

AXI4 master (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ==========================================================
Port               Dir   Width  Function
================== ===== ====== ==========================================================
``axi_awvalid``    out   1      Write address valid
``axi_awready``    in    1      Write address ready
``axi_awid``       out   9      Store ID, ``{2'b00, id[6:0]}``
``axi_awaddr``     out   48     ``req_address`` of the store
``axi_awlen``      out   8      0, one beat
``axi_awsize``     out   3      6, 64 bytes
``axi_awburst``    out   2      1, INCR
``axi_wvalid``     out   1      Write data valid
``axi_wready``     in    1      Write data ready
``axi_wdata``      out   512    ``req_data`` of the store
``axi_wstrb``      out   64     ``req_strobe`` of the store
``axi_wlast``      out   1      1
``axi_bvalid``     in    1      Write response valid
``axi_bready``     out   1      Write response ready
``axi_bid``        in    9      Store ID
``axi_bresp``      in    2      Write response
``axi_arvalid``    out   1      Read address valid
``axi_arready``    in    1      Read address ready
``axi_arid``       out   9      Load ID, 0 to 511
``axi_araddr``     out   48     ``req_address`` of the load or acquire
``axi_arlen``      out   8      0, one beat
``axi_arsize``     out   3      6, 64 bytes
``axi_arburst``    out   2      1, INCR
``axi_rvalid``     in    1      Read data valid
``axi_rready``     out   1      Read data ready
``axi_rid``        in    9      Load ID
``axi_rdata``      in    512    Read data
``axi_rresp``      in    2      Read response
``axi_rlast``      in    1      Last beat, expected 1 on every beat
================== ===== ====== ==========================================================

Each load and acquire is sent as one AR transfer with a load ID, and each store as one AW
and one W transfer with a store ID. The AW and W of one store can be transferred in either
order. Requests are sent in the order in which they issue, on each channel. An ID is not used again until its
transaction has ended, so the fabric may answer in any order. A load ID ends when its line
has been read out for delivery, and a store ID when its B response is accepted.

A load or acquire that meets no contention completes its AR handshake at most 5 cycles after
the edge that accepts it on the coalescer port. A store completes both its AW and its W
handshake within the same 5 cycles. Contention here means that, before the accepting edge, an
earlier load, acquire or store has not been sent or an earlier fence or release has not been
reported, or that an acquire of the same wavefront was answered less than two edges before
the accepting edge, or not at all. It also means a quota other than 0 or another reason to
wait under the issue rules, no free ID, or a ready that the fabric holds at 0 at the fifth
edge.

``axi_rready`` and ``axi_bready`` are 1 outside reset. The block never has more loads
outstanding than it has lines to hold them, so it never stalls the R channel. A response
whose ID has no transaction outstanding is a protocol error of the fabric and its effect is
undefined.

``axi_bresp`` other than OKAY completes the store as usual and counts it in the
``store_errors`` status register. ``axi_rresp`` other than OKAY completes the load as usual
and delivers its line with ``rf_error`` set. The block reads only ``axi_rresp[1]``, which is
set for SLVERR and DECERR: it makes no exclusive access, so a fabric that follows AXI4 never
answers it with EXOKAY, the only other response. ``axi_bid[8:7]`` is not read either:
store IDs are ``{2'b00, id[6:0]}``, so the B response of a store carries zeros there.

Register port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ========================================================
Port                Dir   Width  Function
=================== ===== ====== ========================================================
``cfg_request``     in    1      Access request
``cfg_write``       in    1      1 for a write, 0 for a read
``cfg_address``     in    8      Register address
``cfg_write_data``  in    32     Write data
``cfg_acknowledge`` out   1      Access done
``cfg_read_data``   out   32     Read data, valid while ``cfg_acknowledge`` is 1
=================== ===== ====== ========================================================

The port uses a four-phase handshake. You raise ``cfg_request`` with ``cfg_write``,
``cfg_address`` and ``cfg_write_data`` stable. The block performs the access once and raises
``cfg_acknowledge``, with ``cfg_read_data`` valid for a read. You then lower ``cfg_request``
and may change the other fields. The block lowers ``cfg_acknowledge`` after it sees
``cfg_request`` low, and you start the next access only after you see ``cfg_acknowledge``
low. A write takes effect for every request that issues after the edge at which
``cfg_acknowledge`` rises. ``cfg_read_data`` is 0 for a write and while ``cfg_acknowledge``
is 0.

The block performs an access at the edge after the first edge that samples ``cfg_request`` at
1, and ``cfg_acknowledge`` is sampled 1 two edges after that. A request first sampled at one of
the first three edges at which ``rst_n`` is sampled 1, or held across the reset, is performed at
the fifth such edge, and ``cfg_acknowledge`` is sampled 1 at the seventh. It is sampled 0 two
edges after the first edge that samples ``cfg_request`` at 0. A status register is read as it
stood just after the edge that performs the access.

Registers
---------

========= ======================= ====== ======== ==========================================================
Address   Name                    Access Reset    Contents
========= ======================= ====== ======== ==========================================================
0 to 127  ``quota[w]``            RW     0        ``[9:0]``: most accesses that wavefront ``w`` may have
                                                  issued and not yet answered, 0 for no limit. Bits
                                                  ``[31:10]`` read 0.
128       ``loads_outstanding``   RO     0        ``[9:0]``: load IDs in use. A load or acquire is counted
                                                  from one or more edges before its AR handshake (the
                                                  fourth edge after the edge that accepts it, without
                                                  contention) until one edge after the receiver samples
                                                  its ``rf_valid``.
129       ``stores_outstanding``  RO     0        ``[7:0]``: store IDs in use. A store is counted from one
                                                  or more edges before its AW and W handshakes (the fourth
                                                  edge after the edge that accepts it, without contention)
                                                  until three edges after its B handshake.
130       ``slots_in_use``        RO     0        ``[6:0]``: wavefront slots held. A slot is counted from
                                                  the fourth edge after the edge that accepts its
                                                  wavefront's first request, without contention. At the
                                                  earliest it is no longer counted seven edges after the
                                                  wavefront's last R or B handshake, or three edges after
                                                  the receiver samples ``release_valid`` for the
                                                  wavefront's last fence or release, whichever is later.
131       ``load_errors``         RW     0        ``[15:0]``: lines delivered with ``rf_error``,
                                                  saturating. A line is counted at the edge at which the
                                                  receiver samples its ``rf_valid``. Writing any value
                                                  clears it.
132       ``store_errors``        RW     0        ``[15:0]``: B responses other than OKAY, saturating. A
                                                  response is counted two edges after its handshake.
                                                  Writing any value clears it.
133       ``parameters``          RO     see text ``[6:0]``: ``WAVEFRONT_SLOTS``
========= ======================= ====== ======== ==========================================================

Other addresses read 0 and ignore writes. An error counted at the edge at which a clearing
write takes effect is lost.

Issue rules
-----------

A load, acquire or store is outstanding from the edge at which it is accepted until the
fabric's R beat or B response for it is accepted. Fences and releases are not counted as
outstanding accesses.

The block issues at most one request per cycle. Issue of a request means that its AXI request
is queued and it is counted in its wavefront's current epoch. The requests of one wavefront
issue in the order in which they were accepted. Requests of different wavefronts may overtake
each other.

A request must wait when one of these holds:

* It is a load, acquire or store and its wavefront has an earlier acquire outstanding.
* It is a load, acquire or store, its wavefront's quota is not 0, and the wavefront already
  has ``quota[w]`` or more accesses issued and not yet answered.
* It is a fence or release and its wavefront has three fences or releases not yet completed,
  or four not yet reported.
* Its wavefront holds no slot and all ``WAVEFRONT_SLOTS`` slots are held by other wavefronts.
* An earlier request of its wavefront is waiting.

A waiting request is parked, up to four at a time, and later requests of other wavefronts go on
issuing. A parked request issues as soon as nothing above holds, before any newer request. When
four requests are parked and another must wait, that request stays at the head of the intake.
The request right behind it still issues if it belongs to another wavefront and need not wait,
and so does each later request once it comes right behind the waiting one. The intake stops and
``req_ready`` falls when the request behind the waiting one must wait too. A load or store that
needs an ID when none is free waits at the head of the intake without parking, and requests of
other wavefronts behind it still issue, as behind a waiting request when four are parked. A
quota of 1 or more that stays below what a wavefront has outstanding only delays it: its
requests park and issue once enough accesses have been answered. A quota of 0 means no limit.

A wavefront takes a slot with its first request and gives it back when it has nothing
outstanding, no epoch open but its current one, no fence or release whose completion has
not yet been reported on the release port, and no acquire outstanding. Slots are given back
one per cycle, so once the block holds no request and nothing is outstanding, every slot is
free within 64 cycles and ``slots_in_use`` reads 0. If a parked request has waited 256 cycles for a slot, the block stops
accepting requests until a slot is given back, and gives that slot to the oldest request that
waits for one. This bounds the wait of a wavefront without a slot while the other wavefronts
keep their slots busy.

Where requests meet
-------------------

The outcome of every case in which two requests can meet on one address or one resource is
listed here.

========================================= =============================================================
Case                                      Outcome
========================================= =============================================================
Two accesses to one address, same         Unordered. The block sends both to the fabric, which may
wavefront, a store and a later load       complete them in either order, because AXI4 does not order
                                          reads against writes or transactions with different IDs. A
                                          later load may see the value from before the store. If you
                                          need order, wait for the earlier access's line, or for a
                                          fence or release issued after it, before you send the later
                                          access.
Two stores to one address                 Unordered, as above, even with a fence between them. The fence
                                          does not stall the later store, it only reports when the
                                          earlier one is done.
Two accesses to one address, different    Unordered.
wavefronts
Load ID or store ID reused                An ID is allocated again only after its transaction has
                                          ended, so the fabric never sees two outstanding transactions
                                          with one ID. Which free ID is given next is not specified.
Fence or release with accesses            Issues at once and opens a new epoch. Later accesses of the
outstanding                               wavefront issue without waiting and count in the new epoch.
                                          Completion is reported after every older access is answered.
Fence or release with nothing             Completes at once. Without contention, ``release_valid`` is
outstanding                               sampled 6 cycles after the edge that accepts it.
Fifth epoch                               A fence or release that would open a fifth epoch waits in the
                                          park queue until the oldest epoch completes, and, while four
                                          fences or releases of the wavefront are unreported, until the
                                          oldest of them is reported.
Acquire and later requests of its         Later loads, stores and acquires of the wavefront wait until
wavefront                                 the acquire's R beat is accepted. A later fence or release issues
                                          without waiting for that beat and, without contention, is
                                          reported 5 cycles after it (or 6 cycles after its own
                                          acceptance, if that is later). Other wavefronts go on.
Acquire with an error response            Completes as usual, releases its wavefront and delivers its
                                          line with ``rf_error`` set.
Quota written while accesses are          Accesses already issued are not affected. The new quota is
outstanding                               applied to every request that issues after the acknowledge.
Quota of 0                                No limit on the wavefront.
Quota lowered below outstanding           The wavefront's requests park until its outstanding count
                                          falls below the quota.
Return buffer read and write in one half  Never in one cycle. The read is chosen first and the arriving
                                          line is written to the other half, which always has a free
                                          line.
Ready lines in both halves                The halves are read alternately, except that when a line is
                                          arriving and the half that would receive it is full, that
                                          half is read. Within a half, lines are read round-robin
                                          from the last line read. Every ready line is delivered
                                          within 1,024 deliveries.
Context entry written while its row is    The write of a new load's context waits one cycle, so that
read                                      a read never meets a write to its row. No request is lost.
Four requests parked                      A fifth request that must wait stays at the head
                                          of the intake, and requests of other wavefronts
                                          behind it go on issuing (see Issue rules).
                                          ``req_ready`` falls when the intake's three
                                          entries fill, until an entry issues.
No credit                                 Lines wait in the return buffer. Loads keep issuing until
                                          no load ID is free.
Credit in the first cycle after reset     Counted.
Error responses                           See the AXI4 master section.
========================================= =============================================================

Reset
-----

``rst_n`` resets the whole block, and it is also the reset of the AXI4 interface, the
coalescer port and the line-return receiver. Each must be reset with the block, because the
block forgets every transaction and every credit. Hold ``rst_n`` low for at least two rising
edges of ``clk``. The block registers ``rst_n`` at the pin, so its port flops are cleared only
at the second edge at which ``rst_n`` is sampled 0, and after a single low edge the other side
would still see them open at the first edge after the reset.

A transfer that completes at the first or the second edge at which ``rst_n`` is sampled 0 is
discarded, as it is by the other side's own reset. From the next edge through the fifth edge
at which ``rst_n`` is sampled 1, the block accepts and offers nothing. The table gives each
port's state.

============================ ============================================================
Port                         In reset
============================ ============================================================
``req_ready``                Sampled 0 from the third edge at which ``rst_n`` is sampled 0
                             (after a two-edge reset, from the first edge at which it is
                             sampled 1) through the fifth edge at which it is sampled 1,
                             and sampled 1 from the sixth
``axi_awvalid``,             0 over the same edges. Any request queued before the reset
``axi_wvalid``,              is discarded and is never offered afterwards.
``axi_arvalid``
``axi_rready``,              0 over the same edges
``axi_bready``
``rf_valid``                 0 over the same edges. Lines buffered before the reset are
                             discarded.
``release_valid``            0 over the same edges. Fences and releases not yet reported
                             are discarded.
``cfg_acknowledge``          0 over the same edges. A request held across the reset is
                             performed once after it, also when it was acknowledged
                             before the reset.
Credit counter               0. A credit sampled at the first edge at which ``rst_n`` is 1,
                             or later, is counted.
Quota registers              0 (no limit)
``scan_out``                 Not defined in functional mode
============================ ============================================================

The first request, credit, response or register access that you offer after the reset may
be offered in the first cycle after ``rst_n`` rises. It is taken once the ready of its port
rises. A reset of the block alone, with the fabric left running, is not supported, because
the fabric would then answer transactions that the block has forgotten.
