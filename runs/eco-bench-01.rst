eco-bench-01: the room race in the benches, and pushes into full FIFOs
=======================================================================

The buffer manager answers a room query from ``free_cells`` and ``shared_cells``, and a store
decision reaches them through the reserve, event, change and sum stages. A query at cycle q gives
``room_ok`` at q+1, the decision arrives at q+2, and its cells leave ``free_cells`` at q+7. The
room check hides only the change stage of the queried channel (``room_changing``), so a second
query 1 to 6 cycles after the first reads the pool as if the first store had not been admitted.
With every quota at 0 and one free cell, two one-cell stores are then both admitted. ``FREE``
wraps to 511, the pool falls to -1, and the cell writer waits for a spare cell that the free list
cannot give. The payload words behind it fill the payload FIFO and then the decision FIFO, and
both drop pushes without a count. Later decisions are then paired with the wrong words.

No bench of release 1.0 saw this. The buffer manager bench never queried room with a store in
flight, and the admission run never held the buffer one cell from full. We added the race to
both, as the bench patch of the ECO (``eco/tb.patch``), because it fails on the frozen RTL. We also
made every push into a full flip-flop FIFO fail, in the buffer manager bench and in the peak-fill
probe. Those checks pass on release 1.0 and went into the main tree. The RTL fix itself is
``eco/rtl.patch``, which this run only applies.

Room race in the buffer manager bench
-------------------------------------

The bench plays the reorder unit. For each spacing from 1 to 6 it resets the block, writes
``QUOTA`` 0 to every built channel and stores 383 cells on channel 30 (16 packets of 1,472 bytes
and one of 960), which it does not free. ``FREE`` must read 1. It then queries room for two
one-cell packets the given number of cycles apart, for a 1,472-byte packet 6 cycles after the
second, and for ten one-cell packets 6 cycles apart once the 184 words of the long packet have
arrived. Each decision follows its query by two cycles, a store when ``room_ok`` was set and a
drop otherwise, and each payload follows its query by one cycle. The case requires:

- the first packet admitted and every other one refused,
- ``free_cells`` never above 384 and ``shared_cells`` never below 0, read at every edge,
- ``FREE`` 0 and ``CELLS`` of channel 30 at 384 once the queries are over,
- every stored packet read back and freed, and ``FREE`` 384 at the end,
- no push into the full payload FIFO or decision FIFO (next section).

The spacings of 6 and 5 are the two of the fault report, a 43-byte frame every 6 cycles with or
without a first header that waits at entry.

.. list-table::
   :header-rows: 1

   * - spacing (cycles)
     - release RTL
     - patched copy
   * - 1 to 6
     - both one-cell packets admitted, ``FREE`` 511, pool -1, ``CELLS`` 385
     - first admitted, all others refused, ``FREE`` 0, ``CELLS`` 384
   * - 7, 8 (trial sweep, not committed)
     - first admitted, all others refused
     - first admitted, all others refused

The sweep to 8 ran once from a copy of the patched bench, to see the end of the window on the
release RTL. From spacing 7 on the first reservation has reached the free cells before the second
query reads them.

Lines from ``make eco-unit`` on the release RTL (``build/eco/tests/release_rtl``)::

    ERROR 898644000: room race, spacing 1: free cells wrapped to 511
    ERROR 898644000: room race, spacing 1: shared pool fell to -1
    ERROR 898900000: payload FIFO: push while full (32 words stored), word lost
    ERROR 900508000: decision FIFO: push while full (8 decisions stored), decision lost
    ERROR 900608000: room race, spacing 1: second one-cell packet admitted
    ERROR 900848000: room race, spacing 1: FREE 511 after the race, expected 0
    pushes while full: payload FIFO 972, decision FIFO 18
    BENCH FAIL (1020 errors)

The first push into the full payload FIFO came about 40 cycles after the first query, and about
33 after the query of the long packet. On the patched copy all six trials print ``admitted 100, 1
stores`` and the bench passes with no push while full.

Room race at the ports
----------------------

The admission run of the top-level bench ends with a new case, ``room-race``, after
``guard-fill``. It writes ``QUOTA`` 0 to every channel, holds ``ofdm_ready`` low, and sends
1,514-byte frames on channel 30 until ``FREE`` reads 1. The OFDM release fetches a few words before
the port stalls it and frees the cell they came from, so the case reads ``FREE`` after 400 cycles
and tops the fill up from it. In the simulator's run 383 cells left ``FREE`` at 2, and one more
cell brought it to 1. Then two 43-byte
frames go out back to back, followed by a 1,514-byte frame. While the port still holds every
cell, ``FREE`` must read 0 and ``DROPS`` of channel 30 must have risen by exactly 2. The case then
releases the port, drains, reads ``DROPS`` again and ends with the usual checks after draining.

The model admits the second one-cell frame either way, because the port may show a freed cell
late, so the case counts the drops itself while nothing can leave. The model needed no change.

A trial copy of the bench with a monitor on ``u_bufmgr.room_query`` (not committed) showed the
two one-cell queries at cycles 78964 and 78970 on the release RTL, 6 cycles apart, both reading
one free cell, and the long frame's query at 78976.

On the release RTL the cell writer stalls behind the second frame, so the configuration frame
that reads the counters is never executed, and the case fails on its own reads. Its first lines
(the simulator; Verilator, which stops at the first error, gave the same line at cycle 84995)::

    ERROR: build/eco/release_rtl/tb/dsrx_tb.sv:202: 693769569 cycle 85251: room race: 0 of 2
        replies to the reads of FREE and DROPS with the port stalled
    ERROR: ... cycle 100788: room race: no reply to the read of DROPS after draining
    ERROR: ... cycle 100819: reply header 7b000000, expected tag 78 address 0001 status 0
    CASE room-race FAIL
    BENCH FAIL 144 errors

The reply headers that follow carry the wrong tags, which is the misplaced pairing of words and
decisions. The six earlier cases of the run pass on the release RTL. On the patched copy::

    NOTE 79287: room race: FREE 0 and channel 30 DROPS rose by 2 with the port stalled
    CASE room-race PASS
    RESULT admission: 0 errors, 1588 frames, 16829 SC-QAM and 4375 OFDM words, 90888 cycles

Pushes into full FIFOs
----------------------

The buffer manager bench used to check only that no payload word arrived while the payload FIFO
level stood at its depth plus the output word. It now asserts, at each FIFO through the hierarchy,
that ``push`` is never set while ``stored`` equals ``DEPTH``, for the payload FIFO and the decision
FIFO. The first four of each FIFO are printed and all are counted. ``make unit`` passes on
release 1.0 with none.

The peak-fill probe now also counts, for each of its ten FIFOs and queues, the pushes that find
the array full, prints one ``REFUSED`` line for each and fails on any. A push is refused where the
array's own logic refuses it (the FIFO modules and the configuration command queue) and
overwrites an entry where credits or a guard are meant to keep it from coming (the reply buffer,
the ordered descriptor queue, the handover queue and both release FIFOs). A same-cycle pop makes
room in the latter, not in the former. The pacing ring, the SC-QAM chains and the cell accounts
hold one entry per channel and take no push, so they have no such line. ``scripts/fill_table.py``
requires a ``REFUSED`` line for every listed array and prints a third table. ``make bench-fill``
on the seven runs gave 0 refused pushes everywhere, with the peaks and events of bench-04.

Each array has a copy of the RTL in ``tests/cases/overflow_ARRAY.patch`` that overflows it in one
run. Two FIFOs are already at the smallest depth their module builds, and the credit-kept queues
take the depth from their credit, so several copies loosen a credit or slow a reader instead.
``make test-fill-overflow`` runs each copy in its run with the probe, and the table must fail
naming that array:

.. list-table::
   :header-rows: 1

   * - array
     - change in the copy
     - run
     - refused pushes
   * - payload FIFO
     - 8 words in place of 32
     - admission
     - 305
   * - decision FIFO
     - 2 words in place of 8, and the cell writer rests 48 cycles after each packet
     - admission
     - 747 (and 793 in the payload FIFO)
   * - command request queue
     - 4 commands in place of 16
     - admission
     - 14
   * - reply buffer
     - 8 words in place of 16, room still counted for 16
     - config
     - 4
   * - ordered descriptor queue
     - the entry guard allows 20 due entries for headers and for scans
     - admission
     - 8
   * - handover queue
     - credit for 6 reads in place of 4
     - admission
     - 200
   * - SC-QAM word FIFO
     - up to 6 responses in flight in place of 3, and responses leave at every other load
     - backpressure
     - 2
   * - OFDM word FIFO
     - 2 words in place of 4, and responses leave at every other load
     - workload
     - 1
   * - SC-QAM release FIFO
     - credit for 7 words in place of 6
     - backpressure
     - 199
   * - OFDM release FIFO
     - credit for 10 words in place of 8
     - backpressure
     - 93

``make test-unit-overflow`` runs the buffer manager bench on the payload and decision copies, and
the bench must fail with its assertion lines (the decision copy fills the payload FIFO too)::

    ERROR 3772000: payload FIFO: push while full (8 words stored), word lost
    ERROR 6036000: decision FIFO: push while full (2 decisions stored), decision lost

Targets
-------

Times are wall-clock on this machine with the simulator at 2 threads for the top-level runs.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - result
     - time
   * - ``eco-unit``
     - the ten unit benches of the patched copy on its RTL, then the buffer manager bench on the
       release RTL, whose room-race lines are checked by grep
     - 10 pass; release RTL fails with all 6 spacings admitted twice
     - 6 to 10 s
   * - ``eco-bench``
     - the admission run of the patched bench on the patched copy and on the release RTL
     - pass; release RTL fails in ``room-race`` alone
     - 9 s
   * - ``test-unit-overflow``
     - the buffer manager bench on two overflowing copies
     - both fail with their assertion
     - 4 s
   * - ``test-fill-overflow``
     - ten overflowing copies, one run each with the probe
     - each table fails naming its array
     - 27 to 34 s
   * - ``bench-fill``
     - seven runs with the probe on the RTL
     - pass, 0 refused pushes
     - 19 s

``test-bench-fill`` now depends on ``test-fill-overflow``, and CI runs ``test-unit-overflow``,
``eco-unit`` and ``eco-bench`` besides.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 benches on the release RTL
     - ECO benches on the release RTL
     - ECO benches on the patched copy
   * - buffer manager bench
     - pass
     - fail, room race at spacings 1 to 6
     - pass
   * - other nine unit benches
     - pass
     - not run
     - pass
   * - admission run, the simulator
     - pass, 74,718 cycles
     - fail in ``room-race``, 6 other cases pass
     - pass, 90,888 cycles
   * - twelve runs of the sign-off bench, the simulator
     - not run here
     - not run, besides admission
     - 12 of 12 pass
   * - sign-off bench check, Verilator
     - 12 runs pass (bench-04)
     - fail, ``run/test=admission`` at cycle 84995
     - 16 of 16 items pass, 12 runs in 8.3 to 10.8 s of simulation (two checks)

The Verilator checks ran as ``signoff run signoff/dsrx_eco.toml --only bench`` and, for the
release RTL, from a copy of that configuration whose design file is the one in
``build/eco/release_rtl`` (``build/eco/tests/verilator/release.toml``). The admission run took
90,632 cycles there. The sign-off lock check passed on this branch (3 of 3), so ``rtl/``,
``tb/dsrx_tb.sv`` and ``tb/dsrx_model.sv`` are as released.

Coverage and mutants
--------------------

``signoff run signoff/dsrx_eco.toml --only coverage,mutants -j 4`` ran on the patched copy with the
patched bench (Verilator, 74 s and 572 s):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (bench-04)
     - patched copy, ECO benches
   * - lines
     - 99.058%
     - 99.145%, 2,668 of 2,691
   * - branches
     - 97.244%
     - 97.741%, 1,168 of 1,195
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - survivors
     - 9, 11, 18, 19
     - 9, 11, 18, 19, the same SRAM wrapper mutants

The two copies have different RTL, so the figures are not a measure of the new case alone. In the
room check of the patched copy, the two clamps of the pool (above 1,023 and below -1,024 cells) are
the only branches that no top-level run reaches. No mutant of this draw falls in the room check.

Not done and open
-----------------

- The gate-level runs of the patched bench were not run. The ECO netlists were not built here.
- The entry-wait variant at the ports (8-beat frames with a first header held 3 cycles at entry)
  was not built. The ports give 6 cycles with 43-byte frames, and only the unit bench covers a
  spacing of 5.
- On the release RTL the top-level case fails on replies that never come. The wrapped ``FREE``
  of 511 is read only in the unit bench.
- The unit bench places each payload word one cycle after its query, not with the parser's
  timing. The first overflow time there is not the report's header + 45.
- The OFDM word FIFO case overflows by a single push in the workload run, and the SC-QAM word
  FIFO case by two. A bench change that moves those runs' timing may leave them short of an
  overflow. ``test-fill-overflow`` then fails and says so; it does not pass unseen.
- The probe counts a command refused by the full command queue, which the design counts in
  ``REFUSED`` and answers. No run fills that queue beyond 7 of 16 commands, so any such count
  fails the table, even where it would be the documented refusal.
