Moquegua-MCT design review
==========================

The floorplan and architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second set of cases was raised later from the plan
alone. Each row gives the failing case as it stood in the plan, how serious it was, what was
changed, and the bench run or flow run that now covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four in-order read beats land in halves 0, 1, 0, 1. The write of the third beat takes half 0 at the edge at which the first line should be read, so every line of the stream takes 7 cycles against a limit of 6.
     - serious
     - The read is chosen first and the arriving line goes to the other half. Lines are no longer tied to load IDs, and the tag word carries the load ID.
     - ``latency`` (lone beat, 1 to 4 back-to-back beats), ``workload`` (worst line latency with the port free)
   * - 2
     - An acquire followed by a second request of its wavefront stops the single intake for a round trip. With one such pair in 32 requests and a 40-cycle round trip, issue falls to 24 GB/s. Quotas and missing slots do the same.
     - serious
     - Up to four requests that must wait on a hold, quota, full epoch set or slot are parked in a seven-entry request pool, and later requests of a parked wavefront park behind them. The entry behind the head may issue while the head parks. Quota 0 means no limit.
     - ``workload`` (acquires and quota-limited wavefronts at 57.6 GB/s), ``ordering``, ``park_full``
   * - 3
     - With a registered ``axi_arready`` a handshake is seen one cycle late, so a request is sent twice and its epoch counter wraps. Issuing every second cycle would halve throughput.
     - serious
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` drive their head register's load enable directly.
     - ``axi_random`` (exactly-once check under random readies), ``workload``, placed timing of the ready-to-enable paths
   * - 4
     - Inputs sampled one or two edges after ``rst_n`` falls are accepted and then erased, and a credit returned in the first cycle after reset is lost, halving delivery for good.
     - serious
     - Handshake flops take the stretched port reset. The credit counter is cleared by the pin register alone, and no line is read while the port reset holds. Readies stay low until the logic behind them is out of reset.
     - ``reset`` (the credits held at the block are counted after each reset, and after a two-edge reset in mid-traffic with lines waiting for credits, a one-entry receiver's credit at the first edge after it must carry the next line out within 6 cycles of its R beat), the same one-entry case after the two-edge power-up reset that opens the run (64 random starts in ``make bench-starts``), ``make four-state`` (that credit and one load after a two-edge reset, with every control output known).
   * - 5
     - After a reset of the block alone, a new load reuses ID 0 and receives the old beat of ID 0, which releases a fence early.
     - serious
     - ``rst_n`` is also the AXI interface reset, so the fabric port is reset with the block. All valids and readies are low in reset. The interface document states it.
     - ``reset`` (the bench's slave drops its transactions and IDs are reused afterwards)
   * - 6
     - Via stacks hung from M8 run along the rails and the macros' M4 stripes and block every M5 and M7 track under each strap.
     - serious
     - M8 connects only to M9. Stacks hang from M9 straps where they cross rails and macro stripes. A strap pair lands in every pair channel and over every macro.
     - Track count in the bus plan (run 2 floorplan). Run 8's global route on the grid, used by run 9: no overflow, M5 at 53.8% and M7 at 17.8% of their adjusted capacity (record of run 8, Global route); run 9's detailed route has no violation.
   * - 7
     - With 12 um pair channels and pairs flush with a 136 um core, cells and macros fill 58.7% of the core.
     - moderate
     - The core is sized at 56% with the pin margin outside it. The channels take the width that remains, about 14 um.
     - Floorplan run and the floorplan check script
   * - 8
     - Find-first picking leaves a line in row 150 ready while lower rows keep arriving at one per cycle.
     - moderate
     - Round-robin pick in each half from the last line read.
     - ``fairness``

Second review
-------------

Every case held against the plan. Each was fixed in the design and is checked by the run in
the last column.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - Loads 4 and 5 share context bank 0, row 2. The context write of a new load 5 meets the read of row 2 for load 4's beat at the same edge. A two-port SRAM gives no valid data, so load 4 gets a wrong wavefront, epoch or destination.
     - serious
     - A context write that meets the read of its row is held one cycle. A load issued right after another takes its ID from the other bank, so the held write never meets the next one.
     - ``collision``, the context table's assertion, the macro model's unknown read data on a collision
   * - 10
     - Half 0 holds two ready lines and half 1 one line. With a credit every second cycle and a beat in between, reading the fuller half and writing the emptier one repeats forever, so the line in half 1 is never delivered.
     - serious
     - When both halves hold ready lines they are read alternately. The one exception is a line arriving while the half that would receive it is full, and then that half is read.
     - ``fairness``
   * - 11
     - Wavefronts 0 to 63 keep every slot busy with overlapping loads. A store of wavefront 64 parks for want of a slot and never issues, because no slot reaches zero.
     - serious
     - A request that has waited 256 cycles for a slot stops the intake until a slot is given back, and the oldest such request gets it.
     - ``slots``, Murphi message model (no lockout)
   * - 12
     - Wavefront 5 stores to A and then loads A. The plan's "each wavefront keeps its order" reads as program order, but AXI4 does not order reads against writes, so the load can return the old value.
     - moderate
     - The interface states that accesses to one address are unordered, even across a fence, until the issuer has seen the earlier access's response or release.
     - ``axi_random`` and ``workload`` (the bench's fabric reorders across IDs and channels)
   * - 13
     - ``rst_n`` low for one edge. The handshake flops are released before the pipelined reset clears the AW queue, so ``axi_awvalid`` loads an old store, which later decrements a zero counter.
     - serious
     - The port reset is the OR of the pin register and three delay stages, so the valids stay in reset until the queues have been cleared. A reset must last two edges, because with ``rst_n`` registered at the pin the ports close one edge after it is first seen.
     - ``reset`` (two-edge reset in mid-traffic)
   * - 14
     - Whether the line-return credit counter starts at the receiver's depth or at zero is not stated, so both sides may supply the credits, or neither.
     - moderate
     - The counter resets to zero. The receiver is reset by ``rst_n`` and grants one credit per free entry after it.
     - ``reset`` (from power-up and in mid-traffic, a one-entry receiver's credit at the first edge after a two-edge reset delivers a line, and a 32-entry receiver's credits deliver exactly 32 lines).
