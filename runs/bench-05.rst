bench-05: unit cases for the 22-entry pacing ring and the full payload FIFO, overflow cases at the new depths
=============================================================================================================

Release 1.2 cuts the payload FIFO to 16 storage words, the decision FIFO to 1 and the SC-QAM
pacing ring to 22 entries (specification, section Flip-flop arrays). We added unit cases that
check the ring's write and read paths and the payload FIFO's behaviour at full, and aimed the
overflow cases of the peak-fill probe and the buffer manager bench at the new depths. All figures
are from the simulator at commit b39035d, which holds the RTL of the new depths.

Pacing ring
-----------

The case ``ring-phase`` of ``tb/unit/dsrx_scq_release_tb.sv`` first lets every SC-QAM channel
underflow a count of its own (2, 4, ... 44) at ``TARGET`` 0 on an empty queue, so that no two
channels read alike. It then writes ``RATE`` of every channel 0 to 21 at each of the 32 visit
phases, with a distinct value for every write. Each write is followed two cycles later by a write
of the next channel, as the configuration side can do, and by a write to one of the channels 22 to
31. After each group it reads ``RATE`` and ``UNDERFLOWS`` of all 22 channels and of the channel that
does not exist. Since the read phase moves with the write phase, every channel is read at every
phase, which the case checks. A phase is the place of the capturing edge in the lap of 32 cycles,
counted from the bench's own cycle count, so the case takes nothing from the ring's hierarchy. The
plain-rate pacing window now writes each channel's rate at a phase of its own, so that a write
into the wrong entry shows in the slot counts.

On the RTL::

    CASE ring-phase: 2112 writes, 0 lost, 0 changed another channel, 0 UNDERFLOWS reads wrong,
        0 reads of absent channels not zero

``tests/cases/ring_dr16_fault.patch`` gives the ring the write path of a ring that holds in its
idle visits: even entries alone take a write, and a write for an odd entry waits one cycle and is
lost when that cycle is idle. ``make test-ring-fault`` runs the bench on a patched copy and on the
RTL::

    CASE ring-phase: 2112 writes, 229 lost, 0 changed another channel, 0 UNDERFLOWS reads wrong,
        0 reads of absent channels not zero
    CASE ring-phase: writes lost at phase:count 0:22 23:22 24:22 25:22 26:22 27:22 28:22 29:22
        30:22 31:22

The sweep loses 220 of its 1,408 SC-QAM writes, half of those at 10 of the 32 phases, and the other
9 are writes of 0 made before it. A write set up at phase ``p`` is set up in visit ``p + 29`` (modulo
32, read from ``dut.visit`` in a trial run), so the lost writes are those whose wait falls in the
idle visits 22 to 31. The same write path with a wait that is never lost (even entries
only, odd ones one cycle late) passed the whole bench. The ring turns in every cycle and has an
even number of entries, so a channel at an odd entry is at an even one a cycle later. A fault of
this kind is therefore seen only where the ring holds.

Each of the other checks of the case failed on a copy of the RTL with one change, run by hand:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``UNDERFLOWS`` read one entry off in half of the phases
     - 7,392 ``UNDERFLOWS`` reads wrong
   * - ``RATE`` write entry taken from the current ring phase in idle visits
     - 446 lost, 220 changed another channel, at 10 phases
   * - channels 22 and 23 read as built
     - 268 reads of absent channels not zero

Payload FIFO at full
--------------------

The buffer manager bench follows the payload FIFO with a model of the rule that the
specification gives: storage of ``DEPTH`` words (16, taken from the RTL's parameter) and an output
word, and a push refused when the storage is full, also in a cycle that pops. Every word that
leaves must be the model's oldest, and the FIFO's level must equal the model's count in every
cycle of the bench.

The case ``payload FIFO at full`` sends a configuration payload of 23 words, one per cycle, and
its decision 14 to 19 cycles after the first word. The words leave as commands, so the case reads
them at the unit's ports:

.. list-table::
   :header-rows: 1

   * - decision at word
     - commands out of 23
     - refused
     - pushes into a full FIFO while popping
   * - 14, 15
     - 23
     - 0
     - 0
   * - 16
     - 22
     - 1
     - 1
   * - 17, 18, 19
     - 21, 20, 19
     - 2, 3, 4
     - 1 each

The words that came out were the words accepted, in order and once. The case failed on a FIFO that
accepts a push into full storage in a popping cycle (6 pushes met a full FIFO, the rule refuses 1,
and the commands came out one word off), and on one that is full a word early (level 16, the model
holds 17).

The line-rate round of the bench sent each decision 16 cycles after its header, 3 more than the
reorder unit can take (specification, section Flip-flop arrays). At 16 storage words that round
pushed words into the full FIFO, and the bench now sends the decision at the latest cycle, 13.
The FIFO then peaks at 16 of its 17 words with no push refused.

Overflow cases
--------------

Each case must now refuse at least 5 pushes (``OVERFLOW_MARGIN``), and the test prints the count.
Both tests failed with the margin raised to 20 (``request_queue``, 16, and ``decision_fifo``, 9).

.. list-table::
   :header-rows: 1

   * - case
     - change in the copy
     - run
     - refused, release 1.1 cases
     - refused, now
   * - payload FIFO
     - 8 storage words
     - admission
     - 347
     - 347
   * - decision FIFO
     - the writer rests 255 cycles after each packet
     - admission
     - 892 (storage 2, rest 48)
     - 1,044
   * - request queue
     - 4 entries
     - admission
     - 16
     - 16
   * - reply buffer
     - 4 words
     - config
     - 4 (8 words)
     - 6
   * - ordered descriptor queue
     - guard raised to 20 entries due, for headers and releases
     - admission
     - 8
     - 8
   * - handover queue
     - read credit raised from 4 to 6
     - admission
     - 200
     - 200
   * - SC-QAM word FIFO
     - response guard raised from 3 to 6, emission at every fourth ``d4_load``
     - reset_core
     - 2 (every other load, backpressure)
     - 12
   * - OFDM word FIFO
     - 2 storage words, response guard raised from 5 to 9 with an order FIFO to match, emission
       at every fourth ``d2_load``
     - reset_core
     - 1 (guard of 5, every other load, workload)
     - 16
   * - SC-QAM release FIFO
     - one credit more than its 6 entries
     - backpressure
     - 199
     - 199
   * - OFDM release FIFO
     - two credits more than its 8 entries
     - backpressure
     - 93
     - 93
   * - payload FIFO, unit bench
     - 8 storage words
     -
     - not counted
     - 1,815
   * - decision FIFO, unit bench
     - the writer rests 255 cycles
     -
     - not counted
     - 9

The word FIFOs of the queue unit stop at their first lost word, because the response it belonged
to is never answered and the release unit keeps waiting for it. Each episode refuses at most the
responses in flight less the FIFO's words, so these cases run where core resets restart the
flow. The decision FIFO case in the unit bench also overflows the payload FIFO, whose lost words
end the run by the watchdog after 9 decisions are refused.

What ran
--------

``make unit test-unit-overflow bench-fill test-bench-fill test-queue-guard test-ring-fault``
passed at b39035d, and ``signoff run signoff/dsrx.toml --only lock,design,bench -j 4`` gave lock 3
of 3, design 14 of 14 and bench 16 of 16 (``bench_cycles`` 65,906). The same runs gave the same
results at aaee0e1, before the last merge of specification text and RTL comments.

Not done
--------

- The unit benches ran in the simulator only, not in Verilator, and coverage and mutants were
  not run.
- The slot counts check the pacing of rates written at 22 phases. A rate written at each of the
  32 phases is checked by read-back alone.
- The decision FIFO case in the unit bench refuses 9 decisions before the run stops, close to
  the margin.
