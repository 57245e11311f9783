Moquegua-MCT design review
==========================

The floorplan and architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second set of cases was raised later from the plan
alone. Each row gives the failing case as it stood in the plan, how serious it was, what was
changed, and the bench run or flow run that now covers it. Bench runs are named by their
``+test`` argument.

First review
------------

== ======================================================= ========== ============================================== ================================
#  Failing case                                            Severity   Fix                                            Covered by
== ======================================================= ========== ============================================== ================================
1  Four in-order read beats land in halves 0, 1, 0, 1.     serious    The read is chosen first and the arriving      ``latency`` (lone beat, 1 to 4
   The write of the third beat takes half 0 at the edge               line goes to the other half. Lines are no      back-to-back beats), ``workload``
   at which the first line should be read, so every line              longer tied to load IDs, and the tag word      (worst line latency with the
   of the stream takes 7 cycles against a limit of 6.                 carries the load ID.                           port free)
2  An acquire followed by a second request of its          serious    Park queue of four entries for requests that   ``workload`` (acquires and quota-
   wavefront stops the single intake for a round trip.               must wait on a hold, quota, full epoch set or  limited wavefronts at 57.6 GB/s),
   With one such pair in 32 requests and a 40-cycle                   slot. Later requests of a parked wavefront     ``ordering``, ``park_full``
   round trip, issue falls to 24 GB/s. Quotas and missing             park behind it. Quota 0 means no limit.
   slots do the same.
3  With a registered ``axi_arready`` a handshake is seen   serious    ``axi_awready``, ``axi_wready`` and            ``axi_random`` (exactly-once
   one cycle late, so a request is sent twice and its                 ``axi_arready`` drive their head register's    check under random readies),
   epoch counter wraps. Issuing every second cycle would              load enable directly.                          ``workload``, placed timing of
   halve throughput.                                                                                                 the ready-to-enable paths
4  Inputs sampled one or two edges after ``rst_n`` falls   serious    Handshake flops take the stretched port        ``reset``
   are accepted and then erased, and a credit returned                reset. The credit counter is cleared by the
   in the first cycle after reset is lost, halving                    pin register alone. Readies stay low until
   delivery for good.                                                 the logic behind them is out of reset.
5  After a reset of the block alone, a new load reuses     serious    ``rst_n`` is also the AXI interface reset, so  ``reset`` (the bench's slave drops
   ID 0 and receives the old beat of ID 0, which                      the fabric port is reset with the block. All   its transactions and IDs are
   releases a fence early.                                            valids and readies are low in reset. The       reused afterwards)
                                                                      interface document states it.
6  Via stacks hung from M8 run along the rails and the     serious    M8 connects only to M9. Stacks hang from M9    Power-grid and global-route run
   macros' M4 stripes and block every M5 and M7 track                 straps where they cross rails and macro        (M5 and M7 congestion over the
   under each strap.                                                  stripes. A strap pair lands in every pair      macro field), track count in the
                                                                      channel and over every macro.                  bus plan
7  With 12 um pair channels and pairs flush with a         moderate   The core is sized at 56% with the pin margin   Floorplan run and the floorplan
   136 um core, cells and macros fill 58.7% of the core.              outside it. The channels take the width that   check script
                                                                      remains, about 14 um.
8  Find-first picking leaves a line in row 150 ready       moderate   Round-robin pick in each half from the last    ``fairness``
   while lower rows keep arriving at one per cycle.                   line read.
== ======================================================= ========== ============================================== ================================

Second review
-------------

== ======================================================= ========== ============================================== ================================
#  Failing case                                            Severity   Fix                                            Covered by
== ======================================================= ========== ============================================== ================================
9  Loads 4 and 5 share context bank 0, row 2. The          serious    A context write that meets the read of its     ``collision``, the context table's
   context write of a new load 5 meets the read of row 2              row is held one cycle. A load issued right     assertion, the macro model's
   for load 4's beat at the same edge. A two-port SRAM                after another takes its ID from the other      unknown read data on a collision
   gives no valid data, so load 4 gets a wrong wavefront,             bank, so the held write never meets the next
   epoch or destination.                                              one.
10 Half 0 holds two ready lines and half 1 one line.       serious    When both halves hold ready lines they are     ``fairness``
   With a credit every second cycle and a beat in                     read alternately. The one exception is a
   between, reading the fuller half and writing the                   line arriving while the half that would
   emptier one repeats forever, so the line in half 1                 receive it is full, and then that half is
   is never delivered.                                                read.
11 Wavefronts 0 to 63 keep every slot busy with            serious    A request that has waited 256 cycles for a     ``slots``, Murphi message model
   overlapping loads. A store of wavefront 64 parks for               slot stops the intake until a slot is given    (no lockout)
   want of a slot and never issues, because no slot                   back, and the oldest such request gets it.
   reaches zero.
12 Wavefront 5 stores to A and then loads A. The plan's    moderate   The interface states that accesses to one      ``axi_random`` and ``workload``
   "each wavefront keeps its order" reads as program                  address are unordered, even across a fence,    (the bench's fabric reorders
   order, but AXI4 does not order reads against writes,               until the issuer has seen the earlier          across IDs and channels)
   so the load can return the old value.                              access's response or release.
13 ``rst_n`` low for one edge. The handshake flops are     serious    The port reset is the OR of the pin register   ``reset`` (single-edge reset in
   released before the pipelined reset clears the AW                  and three delay stages, so the valids stay in  mid-traffic)
   queue, so ``axi_awvalid`` loads an old store, which                reset until the queues have been cleared.
   later decrements a zero counter.
14 Whether the line-return credit counter starts at the    moderate   The counter resets to zero. The receiver is    ``reset`` (credit in the first
   receiver's depth or at zero is not stated, so both                 reset by ``rst_n`` and grants one credit per   cycle after reset)
   sides may supply the credits, or neither.                          free entry after it.
== ======================================================= ========== ============================================== ================================
