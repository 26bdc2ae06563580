Reorder protocol models
=======================

The reorder unit keeps a 16-slot window per channel, admits packets at their header, stores
slot descriptors in ``u_rdesc`` through an ordered queue and releases them to the queue unit in
sequence order. Its channel state sits in the one-port ``u_rstate`` and is changed by a
five-stage pipeline shared by headers, the timeout scan and configuration accesses. We checked
both halves in Murphi with rumur before the RTL was written: a message model of the window, the
ordered queue and the cells, and a cycle model of the state pipeline. ``make -C model`` builds
and runs both, and ``make -C model counterexamples`` runs the variants that must fail.

Message model
-------------

The message model (``model/message.m``) has two channels, a window of 4 slots and a sequence
space of 16 with modular compare, so that wrap-around, jumps and late packets are all reached.
Every step of the unit is one atomic rule, and every rule may fire in any order:

.. list-table::
   :header-rows: 1

   * - rule
     - what it does
   * - header
     - any sequence on either channel: first packet, in window, duplicate, late, late with
       resynchronization, ahead, far ahead. Admission needs a free cell. The commit pushes the
       release of packets that leave the window, the write entry, then the release of the run
       from the new head. When that run is the new packet alone, the write entry is marked to
       send it instead, and no release entry is pushed.
   * - stored report
     - the cell writer reports the oldest stored packet, whole or truncated
   * - descriptor write
     - the write entry at the head of the ordered queue writes its report to the slot. A
       marked entry then stays at the head as a release of its own slot.
   * - slot read
     - a release entry reads one masked slot and hands the descriptor over
   * - cell free
     - the queue unit frees the cells of a handed-over packet (a truncated one at once)
   * - scan
     - one timeout scan visit of a channel
   * - resync
     - a session write on a channel

A message that a state does not expect stops the check: a write into a slot that still holds a
descriptor, a read of an empty slot, a report that does not match the write entry at the head of
the queue, or a release entry with an empty mask.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - invariant: free cells plus the cells of every packet in the writer, the report list, the
       slots and the output queues equal the total. A packet exists in exactly one of them.
   * - data
     - the packet read from a slot carries the sequence that the release entry names
   * - order
     - releases and losses of a channel pass its sequences in increasing modular order, so no
       packet is released twice or after it was declared lost. Handovers follow the release
       order of their channel.
   * - held slots
     - invariant: every held slot's packet is in the writer, the report list or its slot
   * - deadlock
     - rumur's stuttering deadlock check
   * - progress
     - liveness: from every reachable state, scans and the consumer can bring the unit back to
       empty queues, empty slots and all cells free (2-slot window only, see below)

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) runs the state pipeline cycle by cycle. Stage 0 picks
an entry (header before configuration before scan), stage 1 presents the read, stage 2 holds
the word at the macro pins, stage 3 updates and stage 4 presents the write-back. No entry is
taken while stage 3 holds an entry, because its write-back uses the SRAM cycle that the new read
would need. In every cycle a header, a configuration access and a scan request may arrive for
either of two channels, and each waits at entry until it is taken.

The update itself is abstracted as a version count per channel. At entry, a ghost copy of the
state is advanced in entry order, which is the one-at-a-time execution. The update stage must
see exactly the version that the ghost copy had when the entry was taken. A forwarded or SRAM
word that is older means a lost update (the DR-06 case), so the check covers any update
function.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data, no lost update
     - the update stage works on the newest word, and the SRAM equals the one-at-a-time result
       whenever the pipeline is empty
   * - port
     - no read and write-back in the same SRAM cycle
   * - header latency
     - a header waits at most 3 cycles at entry
   * - starvation
     - liveness: a waiting configuration access and a waiting scan can always be taken

Sizes and results
-----------------

The message model was cut down until it finished within five minutes. At 3 cells and 6 queue
entries it was still running after 300 s with 27 million states. The figures below are from
the last run of ``make -C model all counterexamples`` at 4 threads on the project build machine
(5 min 35 s for all seven checks, compiles included).

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - rules fired
     - time
   * - message
     - 2 channels, 4 slots, 16 sequences, 2 cells, queue of 5, TIMEOUT 2, RESYNC 2
     - 2,066,074
     - 53,554,464
     - 183 s
   * - message, drain proof
     - as above with 2 slots and 8 sequences, liveness on
     - 196,020
     - 3,397,360
     - 28 s
   * - pipeline
     - 2 channels, 4 versions, any arrival pattern
     - 751,248
     - 20,283,696
     - 74 s

Every channel of the message model is turned after each rule so that its head is 0. All checks
depend on sequence differences only, so this loses no behaviour and divides the state count by
16 per channel.

What the models leave out
-------------------------

- Cell quotas. Admission only asks for one free cell, and every packet takes one cell.
- Truncated packets keep at least one cell. A truncated packet that returns every cell (length
  0) is left out because it frees its cell at once and lets the number of packets in flight grow
  without bound. The unit test covers that case.
- The queue limits are assumed, not checked. A header fires only with 3 free entries in the
  ordered queue, a scan or resync with 1. The models have no clock, so the bound on the queue
  comes from the reorder unit's room guard (specification, section "Slot descriptor order"),
  which admits a header only when the worst case of every entry still in the pipeline fits, and
  lets a scan or resynchronization in only with 11 entries to spare. Before that guard, the
  admission run of the top-level testbench (case DR-06) overflowed the queue. The unit test
  drives two long releases back to back with one hand-over in 2 to 15 cycles.
- Neither model has the queue unit or the release units. The request FIFO of the queue unit
  held fewer requests than a release unit keeps outstanding, which the same testbench case
  found.
- The drain proof runs on the 2-slot window only. rumur's liveness pass on the 4-slot model
  had proved 40% of 1.3 million states after 300 s.
- The pipeline model has no lookup results other than hits. They take no SRAM cycle and only
  keep their place in the decision order.
- The pipeline model does not bound the waits of configuration accesses and scans, because it
  lets headers arrive in every cycle. In the unit headers are at least 8 cycles apart.
- Neither model has the register bus, the counters or the handover FIFO.

Counterexamples
---------------

Each counterexample below was found by a run of the models and became a rule and a directed
test of ``tb/unit/dsrx_reorder_tb.sv``.

.. list-table::
   :header-rows: 1

   * - found
     - rule
     - unit test
   * - With the write entry pushed ahead of the release entry, as first planned, a packet that
       jumps the window can take the slot of a held packet that the same jump releases. The
       write lands before the read. In the model: head 2, 3 held, 7 arrives, 7 writes slot 3
       over 3. In the unit: head 101, 102 held, 118 arrives.
     - A commit pushes the release of packets that leave the window (jump or late
       resynchronization) first, then the write entry, then the release of the run from the new
       head. The spec order is kept as the ``message_write_first`` variant, which must fail.
     - jump into held slot (100, 102, 118)
   * - Forwarding from the write-back stage alone lets an entry two cycles behind another entry
       of its channel update a stale word, because the earlier write-back happened after its
       read. Without forwarding the DR-06 case appears.
     - Compare against stage 4 and the stage after it (the entry that wrote in the previous
       cycle), the newer one winning. Variants ``pipeline_forward_one`` and
       ``pipeline_no_forward`` must fail.
     - STATE read 0 to 5 cycles behind a header, headers meeting a timer expiry
   * - Without the entry rule a read and a write-back meet in one SRAM cycle.
     - No entry while stage 3 holds a state entry. Variant ``pipeline_no_entry_rule`` must fail.
     - STATE reads behind a header and the jump tests (an RTL copy without the entry rule
       fails them)
   * - A first run with a 2-cycle bound on the header wait failed: three entries on
       consecutive cycles block entry for 3 cycles.
     - A header waits at most 3 cycles, so a decision follows its lookup within 8 cycles.
     - bench monitor on decision latency, and the header-before-scan priority test

Two first drafts of the message model checks were wrong and were changed. Consecutive handovers
of a channel may be more than half the sequence space apart after losses, so the output order
is checked against the release order instead of by distance. The first queue-overflow report
came from the scan rule, which had no free-entry guard.

Decisions
---------

The models and the RTL follow these readings where the interface note leaves room:

- A packet ahead of the window moves the head even when it is then dropped for lack of room.
- A far jump counts in ``LOST`` only the empty slots of the old window (at most 16), not the
  sequence numbers beyond it.
- The late packet that resynchronizes a channel is not counted in ``DROPS``. It is treated as
  the first packet: it sets the head and is admitted if there is room. Held packets sent by a
  resynchronization are not counted as lost.
- The first packet after reset or resynchronization sets the head even when it is dropped for
  lack of room.
- The gap timer counts scan visits while a packet is held, and restarts whenever the head moves
  or nothing is held. ``TIMEOUT`` = 0 expires at the first visit.
- A ``STATE`` read is a pipeline entry that writes its word back unchanged, so that every SRAM
  entry follows the same entry rule.
