Moquegua-MCT ordering models
============================

The ordering protocol of the block is checked in two Murphi models with the rumur model
checker. The message model covers the requests, IDs, AXI transactions, epochs, slots and
park queue as messages between the coalescer, the block and the fabric. The scoreboard model
covers the scoreboard pipeline edge by edge, with its token registers, counters, completed
boundaries and release output register. Both models are in ``model/murphi``.

Running the models
------------------

Run ``make model`` from the root of the repository. It generates each verifier with rumur,
compiles it with ``cc -O2 -mcx16`` and runs it on four threads. Each run must end with
``No error found`` within five minutes, or the target fails. The verifiers and their logs are
written to ``build/model``, and a failing log ends with the trace that leads to the error.
The target is not run in CI.

================ ============ ============ ============= =========== ========
Model            States       Rules fired  Run time      State size  Threads
================ ============ ============ ============= =========== ========
``messages.m``   4,104,508    20,875,050   124 s         187 bits    2
``scoreboard.m`` 1,697,436    15,036,698   223 s         206 bits    2
================ ============ ============ ============= =========== ========

The whole target takes five to six minutes, of which about half a minute is spent generating
and compiling the verifiers. The run times vary with the load on the machine.

Message model
-------------

The model holds the intake register, the park queue, the wavefront-to-slot map, the slots
with their epoch counters, completed boundaries and acquire hold, the load and store
contexts, and the fabric. Every step is one message or one decision. The coalescer sends any
request of any wavefront into an empty intake register. The issue unit parks the intake
head, issues the oldest eligible parked request, or issues the intake head, as the interface
document states. An access takes any free ID, writes its context and sends its AXI request
to the fabric, which holds it until it chooses to answer it. The fabric answers its
transactions in any order. The release port reports the oldest completed boundary of a slot.

======================== ===== ================================================================
Size                     Value Reason
======================== ===== ================================================================
Wavefronts               2     One holds the slot while the other waits for it
Slots                    1     Fewer slots than wavefronts, so every give-back can be reused
Load IDs                 3     Reuse while other loads are outstanding
Store IDs                1     Reuse of a store ID after its B response
Epochs                   4     As the block
Park queue               2     One entry more than a wavefront needs, so wavefronts share it
Intake                   1     Head-of-line blocking between wavefronts
Quota                    1, 0  Wavefront 0 has a quota of one access, wavefront 1 none
Slot wait timer          2     Requests of other wavefronts that may issue before it expires
======================== ===== ================================================================

A step whose message the receiving state does not expect is an error: a response for an ID
that has no transaction, a response for a wavefront without a slot, an acquire response
without a hold, an AXI request with an ID that the fabric already holds, and a report on the
release port for a wavefront that has no boundary to report or of the wrong kind.

============================================= ===================================================
Check                                         How
============================================= ===================================================
An ID is never held by two transactions       The fabric flags a second request with an ID it holds
A slot is never held by two wavefronts        Invariant on the slot map
Each response decrements its own epoch        The context read by the response equals the
                                              transaction, and every epoch counter equals the
                                              unanswered accesses of that epoch
Boundaries complete after all older accesses  At each report, no transaction issued before the
                                              boundary is still held by the fabric
Boundaries of a wavefront report in order     Each report is the oldest unreported boundary of
                                              its wavefront, with its kind
Requests of a wavefront issue in order        Each request carries the number of older requests
                                              of its wavefront still waiting, which must be zero
No access issues behind an acquire            No load, store or acquire of a wavefront issues
                                              while its acquire is unanswered, and a fence and
                                              a release each do (a cover, which fails when
                                              never reached)
Every request issues, every boundary reports  The coalescer may stop at any step. A stopped model
                                              must drain, with every request issued, every
                                              transaction answered and every boundary reported,
                                              or it is flagged as stuck
A wavefront without a slot is not locked out  The oldest request that waits for a slot is passed
                                              by at most four requests of other wavefronts
============================================= ===================================================

The model leaves out the following. The intake has one entry, where the block's request pool
has seven. The AXI
queues and their credits are left out, and a store is one transaction with its AW and W
together. A load ID is freed when its R beat is accepted rather than when its line is
delivered, which allows earlier reuse than the block and so covers it. Delivery, credits and
the return buffer are not modelled. Quota writes are replaced by the two fixed quotas.
Wavefront 0 sends only fences and wavefront 1 only releases, because the kind only travels
with its boundary. The scoreboard model mixes the two kinds in one wavefront. The 256-cycle
slot timer may expire at any step once a request waits for a slot, and must expire before
other wavefronts issue a third request. Error responses take the same path as OKAY and are
left out, as are reserved opcodes and reset. Epoch numbers are renumbered after every step so
that the oldest open epoch is 0, which changes no outcome because only differences of epoch
numbers are used.

Scoreboard model
----------------

The model has one rule, the clock edge, which takes an issue decision, a choice of R and B
response, an optional slot give-back and an optional busy release port, and computes every
register for the next edge from the present ones. The timing is that of the specification,
counted from the edge that accepts a response (t) or registers an issue token (i+2).

=================== ================================================================================
Register            Model
=================== ================================================================================
Issue token         Registered at the decision, applied to the counters at the next edge
Issue side copies   Current epoch and hold of each slot, changed at the decision
Quota check         Scoreboard total plus the access token still in flight
Epoch check         Issue side current against the scoreboard's oldest epoch, completed bit of the
                    boundary to open, and a fence of the same slot still in flight
R and B pipelines   Input register (t), context (t+1), decrement token after the slot lookup (t+2)
Counters            Update at t+3 with one increment and two decrements, retirement of every drained
                    epoch that is not current, from the oldest forward
Completed bits      Set at retirement, cleared when the release output register takes them
Release register    One completion per edge, slots in round-robin order, oldest first in a slot
Slot give-back      Idle counters, no completed bit, no hold, no token in flight, not used by the
                    decision
=================== ================================================================================

======================== =========== ==========================================================
Size                     Value       Reason
======================== =========== ==========================================================
Wavefronts               2           Slot reuse by another wavefront
Slots                    1           The release traffic of other slots is a busy release port
Loads in the fabric      2           Two decrements of one counter with an increment
Stores in the fabric     1           R and B decrements in one cycle
Epochs                   4           As the block
Counter range            0 to 9      Three outstanding accesses and six responses in the
                                     pipelines, whose IDs are already free
======================== =========== ==========================================================

Wavefront 0 has a quota of one access and sends loads, stores, acquires, fences and releases.
Wavefront 1 has no quota and sends loads, stores, fences and releases. A fence or release of
wavefront 0 can therefore issue behind its unanswered acquire, which a cover requires. The
model's check that no access issues behind an acquire cannot fire, because the quota of
wavefront 0 already holds its next access until the hold is cleared. A response may come at any edge after
its issue decision.

============================================== ====================================================
Check                                          How
============================================== ====================================================
Counters never underflow or overflow           Every counter stays in range, every decrement finds
                                               a nonzero counter, and each epoch counter equals the
                                               accesses of its epoch that have not been decremented
Each boundary is reported once, in order       At each report the boundary is the oldest
                                               unreported one of its wavefront, with its kind
Reports wait for all older accesses            No access issued before the boundary is still
                                               unanswered at the edge of the report
Five-cycle latency without contention          The report of the oldest boundary of a wavefront is
                                               registered by t+4 after the last older response, or
                                               two edges after its own token when nothing older is
                                               left, unless another completion took the port while
                                               it waited
Issue and scoreboard agree                     The issue side current epoch equals the scoreboard's
                                               plus a boundary token in flight
Quota holds                                    No access of wavefront 0 issues while it has one
                                               outstanding
No deadlock                                    Once the coalescer stops, and the fabric, the port
                                               and the slot give-back act at once, the model
                                               drains with at most two edges in a row without
                                               progress
============================================== ====================================================

The model leaves out the park queue order, which the message model checks, and lets any
wavefront whose next request may issue be chosen at each edge. It has no minimum fabric
latency, so a response can be accepted earlier than the block allows, which covers the
block. The other slots are one busy input of the release port, which may take any edge, so
the round-robin delay of 63 slots is covered. Load IDs are freed at the R beat. Reset, error
responses and the delivery scheduler are left out. Epochs are renumbered after every edge as
in the message model.

The model was written against the scoreboard with one completed bit per boundary, and was not
rerun after the RTL moved to a release pointer and a pending bit per slot, which report the
same boundaries in the same order. It models a fence behind an in-flight fence of its slot as
parked, as the specification states. The request pool that replaced the skid buffer and park
queue enters this model only through the free choice of the next request to issue.

Decisions
---------

These choices were needed to build the models and are what the models check.

* A slot is idle only when its counters are zero, its oldest epoch is its current epoch and
  none of its completed boundaries waits for the release port. The completed bits are part of
  ``slot_idle_q``.
* The oldest completed boundary of a slot is found by searching from the oldest open epoch
  forward. A completed bit on the current epoch is left from the previous lap and is the
  oldest. All four bits can be set at once, with the oldest epoch equal to the current one.
* The acquire hold is cleared in the issue unit by the R decrement token, at the edge t+3. The
  block decides the wavefront's next request from t+5, one of the edges that the model may
  choose.
* The wavefront field of a slot is written only by an allocating token and is not read while
  the slot is free.
* The quota check does not subtract the decrements in flight. It can only delay a request.
* The slot that is given back after the slot wait timer expires is reserved for the oldest
  request that waits for a slot, and the intake reopens at that give-back.

Findings
--------

Neither model finds an error in the protocol as decided above. The findings below concern
the specification's wording and one of its stated stalls.

================================== ================================================== ==================================================
Finding                            Case                                               Outcome
================================== ================================================== ==================================================
The specification defines an idle  ``tests/cases/release_slot_reuse.txt``             With idle counters alone, the slot is given back
slot without the completed                                                            while a completion waits for the port. Another
boundaries that wait for the                                                          wavefront takes it and the completion is reported
release port                                                                          with the new wavefront (5,248 states). The
                                                                                      completed bits must be part of idle.
"Within a slot oldest first" does  ``tests/cases/release_order_four_boundaries.txt``  A search that starts after the current epoch
not say where the search starts                                                       reports a fence ahead of an older release when all
                                                                                      four bits are set (317,457 states). The search
                                                                                      must start at the oldest open epoch.
A fence behind a fence of the same none                                               The model without this stall passes with 1,688,616
slot that is still in flight is                                                       states. The stall is not needed for ordering and
parked                                                                                can be kept or dropped for timing alone.
The counter bound counts 640       none                                               A store ID is freed when its B response is
accesses                                                                              accepted, three edges before the decrement reaches
                                                                                      the counter, so a counter can hold 512 + 128 + 3 =
                                                                                      643. This is still below 1,023.
================================== ================================================== ==================================================

To repeat a finding, change the model as the finding describes and run ``make model``. The
log in ``build/model`` then ends with the trace that the case file follows. Each of the
following changes was also seen to fail, which shows that the checks are live: a fence that
opens a boundary whose completion still waits (message model), a slot wait timer that never
expires (message model, stuck), and a release deadline one edge shorter (scoreboard model).
