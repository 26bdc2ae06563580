bench-03: the descriptor queue guard reached from the ports
===========================================================

The reorder unit lets a hit into the channel-state pipeline only while at most 13 entries of its
ordered descriptor queue are due. A hit that finds less room is dropped at entry, counted in
``DROPS``, and leaves the channel's window as it was (specification, section "Slot descriptor
order"). Until this case only the reorder unit's own testbench reached the guard, and the reference
model of the top-level bench could not predict such a drop.

The case
--------

The new case ``queue-guard`` closes the admission run. Channels 0 to 3 (188-byte MPT packets) and
31 (64-byte packets) each hold sequence numbers 2 to 16 behind a missing 1, which the bench checks
in ``STATE`` (0xFFFD0001). The quotas take these runs whole, so admission drops nothing. Channel 30
then takes 120 in-order packets of 1 byte back to back, which are 43-byte frames of 6 beats and
so one header in 6 cycles. After the 20th of them, one configuration frame inserts the five
sessions again, which resynchronizes the five channels and releases their 75 held packets. The
releases and the in-order writes of channel 30 meet in the descriptor queue.

While the bench sets ``guard_possible``, the model takes every in-window hit as held only if it
was admitted, as it already does for a doubtful admission. The drop widens the ``DROPS`` bounds,
a packet that never leaves is then counted as dropped, and its slot may be declared lost. A hit
that would set or move the window under the guard is refused with an error, because a guard drop
leaves the window alone and the model does not follow that. No other run sets the flag, and all
twelve runs passed in the simulator with the model change alone.

The case reads ``DROPS`` and ``LOST`` of channel 30 before and after. It fails with "queue guard
never reached" unless ``DROPS`` rose by more than admission and the window can explain, which for
in-order headers within quota is nothing.

Results
-------

Commit 485193c, admission run, seed 1:

.. list-table::
   :header-rows: 1

   * - simulator
     - DROPS rise, ch. 30
     - admission explains
     - stream headers never sent
     - LOST, ch. 30
     - LOST, ch. 0 to 3 and 31
   * - Verilator (sign-off bench check)
     - 3
     - 0
     - 3 of 120
     - 8 to 11, model exact 11
     - 0 each, model 0 to 1
   * - the simulator
     - 3
     - 0
     - 3 of 120
     - 8 to 11, model exact 11
     - 0 each, model 0 to 1

The note lines of the Verilator run (the simulator's differ only in the cycle, 49270)::

    NOTE 49206: queue guard: channel 30 DROPS rose by 3, admission and window explain 0, 3 of 120 headers under the guard never left
    NOTE 49206: queue guard: channel 30 LOST rose by 3, DROPS 3 (model 3 to 3), LOST 11 (model 8 to 11, exact 11)

Verilator gave the same figures from initial states 1 to 5 (a045e84). A probe module outside the
repository, which reads the reorder unit's internals and is not part of the bench, counted 3 hits
dropped at entry, a queue peak of 14 entries, and about one handover in 2 cycles during the
releases.

Runs on a copy of the RTL outside the repository, never committed, must fail the case:

.. list-table::
   :header-rows: 1

   * - change in the reorder unit
     - messages (both simulators)
   * - guard threshold raised from 13 to 16 (``header_room``)
     - ``FREE reads 368 after the traffic drained, expected 384``, channel 30 ``CELLS`` and
       ``DEPTH`` read 16, ``DROPS reads 1, expected 17``, ``LOST reads 9, expected 25``
   * - the same, raised to 20
     - as above with ``DROPS reads 0, expected 16``, and ``queue guard never reached`` (the
       simulator; Verilator stops at the first error, the same ``FREE`` message)
   * - a hit dropped at entry is not counted (``s4_drop`` without ``s3_shed``)
     - ``channel 30 DROPS reads 0, expected 3``, ``queue guard never reached: channel 30 DROPS
       rose by 0, no more than admission and window explain (0)``

Run times in seconds, before (703b12f) and after (485193c). Verilator times are the walltime that
each run reports in the sign-off bench check. The simulator's times are one call each, build
included, on one thread:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator before
     - Verilator after
     - simulator before
     - simulator after
   * - workload
     - 0.79
     - 0.92
     - 1.76
     - 1.82
   * - reorder
     - 0.41
     - 0.42
     - 1.14
     - 1.27
   * - config
     - 1.35
     - 1.16
     - 2.23
     - 1.96
   * - backpressure
     - 0.43
     - 0.54
     - 1.37
     - 1.17
   * - overload
     - 0.65
     - 0.78
     - 1.53
     - 1.56
   * - reset_core
     - 0.24
     - 0.23
     - 0.97
     - 1.02
   * - reset_d4
     - 0.36
     - 0.38
     - 1.04
     - 1.25
   * - reset_d2
     - 0.37
     - 0.58
     - 1.28
     - 1.37
   * - phase
     - 1.43
     - 1.65
     - 2.24
     - 2.46
   * - parser
     - 0.22
     - 0.25
     - 0.88
     - 1.11
   * - admission
     - 0.47
     - 0.70
     - 1.18
     - 1.42
   * - backpressure, seed 10
     - 0.49
     - 0.53
     - 1.22
     - 1.47

The admission run grew from 34,980 to 49,206 cycles in Verilator. The sign-off bench check took
22.5 s before and 26.2 s after, build included. The function check (``--only
lock,design,bench,coverage,mutants``) passed on a045e84 with 99.058% of lines and 97.244% of
branches, the same as before, and 26 of 30 mutants and 20 of 20 control mutants caught, with the
same four survivors (9, 11, 18, 19).

What we tried
-------------

Back-pressure on the output ports does not slow the hand-over. With ``ofdm_ready`` held low
during the stream the queue peaked at 11 entries and nothing was dropped. With ``ofdm_ready`` at
random, or ``scq_ready`` low or at random, 1 to 3 headers were dropped, against 3 with both ports
ready. A stalled port leaves the queue unit's engines free, so handovers go faster. The case
therefore runs with both ports ready.

In trial runs of an uncommitted variant of the case in the simulator, moving the configuration
frame from before the first to after the 32nd stream header gave 2 to 4 drops over eight positions.
Releasing the runs by headers that fill the gaps instead gave 1 to 3. With 512-byte packets on
channel 31, channel 30 also dropped packets for lack of room, which blurs the evidence, so the case
keeps 64-byte packets.

Open points
-----------

- The guard drops only 3 headers here. At about one handover in 2 cycles, the reorder unit's
  table gives 1 of 60 in its resynchronization case, so this is the expected order. The slow
  hand-over of its 5-cycle row was not reached at the top level.
- While the guard may drop, a missing packet is legal to the scoreboard, so a descriptor lost to
  an overflow does not show as an ordering error. The overflow copies above were caught by
  ``DROPS``, ``FREE``, ``CELLS`` and ``DEPTH`` after draining.
- The guard's timeout and gap-fill cases of the specification's table, and a timeout delayed by
  the scan's wait for room, are not reached by a top-level run.
- The model does not follow a hit under the guard that would set or move the window, and refuses
  one. No run sends one.
- The model allows 0 to 1 lost slots on each resynchronized channel, where the interface note
  (section "Sequence numbers and the reorder window") now says that a resynchronization declares
  no slot lost. The design declared none here.

Gate level
----------

The whole sign-off of route-07, run again by ``make signoff`` in a clean clone of commit 159f526
(``runs/signoff-05.rst``), ran the admission run on the synthesized and the final netlist, each
from four initial states (three random and all ones), and all eight passed. The case fails unless
the guard is reached, so it was reached in each of them.

