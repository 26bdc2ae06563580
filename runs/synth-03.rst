synth-03: release 1.2 arrays at their derived depth
===================================================

Release 1.1 built the payload FIFO with 32 entries, the decision FIFO with 8 and the SC-QAM pacing
ring with 32, well above the depths that the specification derived for them. The payload FIFO's
derivation also counted 19 words where the RTL holds 18, and put the decision one cycle late. We
derived the three depths again from the RTL's own cycle counts, against storage depth
(specification, section Flip-flop arrays), built each at that depth, and compared three builds
of the 22-entry ring.

``make synth`` synthesized the merged 1.1 tree at commit 5ec3e0d and the 1.2 tree at commit
1ec0440 (again at d227b5a, whose RTL differs in comments alone, with the same counts), and ``scripts/count_cells.py`` counted both (areas from the kit's slow Liberty,
``sg13g2_stdcell_slow_1p08V_125C``, macros apart)::

    1.1  [FLOW-040] 72856 cells, 15806 of them registers, area 2476634.5; the clock of 8.14 ns is met with 0.27 ns to spare
    1.2  [FLOW-040] 68579 cells, 13997 of them registers, area 2362891.1; the clock of 8.14 ns is met with 0.13 ns to spare

Both self-checks reported ``[PROOF-001] self-check: proved``. The cell counts of FLOW-040
include the ten macros.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.1
     - registers 1.1
     - area 1.1 (um2)
     - cells 1.2
     - registers 1.2
     - area 1.2 (um2)
   * - ``u_bufmgr``
     - 20,621
     - 4,232
     - 356,003
     - 15,219
     - 3,004
     - 255,759
   * - ``u_reorder``
     - 15,201
     - 2,747
     - 246,399
     - 15,257
     - 2,747
     - 246,612
   * - ``u_queue``
     - 13,549
     - 2,821
     - 232,288
     - 13,517
     - 2,821
     - 232,175
   * - ``u_config``
     - 9,738
     - 1,801
     - 160,001
     - 9,377
     - 1,801
     - 156,416
   * - ``u_scq_release``
     - 6,194
     - 2,610
     - 159,493
     - 7,539
     - 2,029
     - 148,269
   * - ``u_ofdm_release``
     - 3,020
     - 805
     - 59,163
     - 3,012
     - 805
     - 59,369
   * - ``u_lookup``
     - 1,924
     - 433
     - 35,796
     - 1,933
     - 433
     - 35,739
   * - ``u_parser``
     - 1,663
     - 341
     - 28,158
     - 1,683
     - 341
     - 28,293
   * - ``u_clkrst`` and top
     - 936
     - 16
     - 9,180
     - 1,032
     - 16
     - 10,104
   * - total
     - 72,846
     - 15,806
     - 1,286,480
     - 68,569
     - 13,997
     - 1,172,736

The macros add 1,190,155 um2 to both, and neither netlist has a clock gate. The buffer manager
loses 1,120 payload FIFO and 98 decision FIFO registers, the pacing ring 590. ``u_config``,
``u_reorder`` and the other units were not changed, and the 361 cells that ``u_config`` moved
come from synthesis of the flat design.

Depths
------

.. list-table::
   :header-rows: 1

   * - array
     - 1.1 storage
     - 1.2 storage
     - reason
   * - payload FIFO
     - 32
     - 16
     - 12 words stored when the decision reaches the writer at header + 14, 3 MPT tail writes,
       and one entry for the push beside a pop at 15
   * - decision FIFO
     - 8
     - 1
     - the next decision comes at least 5 cycles after the writer has finished a packet
   * - pacing ring
     - 32
     - 22
     - one entry for each SC-QAM channel

The decision FIFO now uses ``dsrx_payload_fifo``, which builds any depth, because the
power-of-two ``dsrx_word_fifo`` has no one-entry form. The handshake of both FIFOs is unchanged.

Pacing ring builds
------------------

A ring of 22 entries must still visit channel ``v`` in visit ``v`` of a 32-cycle lap. Each build
was synthesized in the tree of the 1.2 FIFOs:

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - area (um2)
   * - 1.1, 32 entries turning every cycle, writes at even entries
     - 6,194
     - 2,610
     - 159,493
   * - hold: 22 entries that turn in visiting cycles and hold in idle ones (commit cef93ae)
     - 8,138
     - 2,020
     - 153,429
   * - table: the hold build with ``rate`` as a table indexed by channel
     - 8,189
     - 2,020
     - 153,411
   * - tap: 22 entries turning every cycle, read at a tap that moves once a lap (commit 74ad871)
     - 7,539
     - 2,029
     - 148,269

The hold build needs a multiplexer on every ring bit, since the kit has no flip-flop with a load
enable, and gained only 6,064 um2 over 1.1. The table build moves the rate's hold multiplexers
into a second 22:1 read multiplexer and comes out the same. The tap build turns every entry in
every cycle, so no entry holds. The visited channel sits at one even entry for a whole lap, and
only the 11 odd entries below the tap take a write-back of the accumulator and underflow count.
It is 5,160 um2 and 599 cells below the hold build, and we built it (specification, section
SC-QAM pacing ring). Every rate entry has a write path, and the read entry is registered beside
the address, which keeps the subtraction modulo 22 off the one-core-cycle read path.

The hold and table builds were also synthesized in the tree of commit cef93ae, with the 1.1
FIFOs, and gave 8,304 cells and 154,337 um2, and 8,146 cells and 153,768 um2. Synthesis moves
this unit by about 1% from one tree to the next, less than the tap build's gain.

A fourth build, the tap build with rate writes at the even entries alone and a write for an odd
entry held one cycle until the ring has turned it even (the scheme of 1.1), gave 6,860 cells and
143,446 um2. It loses no write in a ring that turns every cycle, but it gives 11 entries no write
path and relies on the configuration side's idle cycle between accesses. It does not meet the
rule that every entry has a write path, so it was not committed.

Peak fill
---------

``make bench-fill`` on the 1.2 tree (seven runs, each ``BENCH PASS``) gave the same peaks as on
1.1, with no refused push in any array:

.. list-table::
   :header-rows: 1

   * - array
     - built depth
     - peak
   * - payload FIFO
     - 16
     - 13 (workload, overload)
   * - decision FIFO
     - 1
     - 0
   * - pacing ring
     - 22
     - 22 (workload, overload, config)
   * - other arrays
     - unchanged
     - unchanged from 1.1

A second probe, beside the top-level testbench and not committed, watched the buffer manager in
the seven runs. ``decision_valid`` came at most 11 cycles after ``header_valid``, against the
derived 13, and the writer never waited for a spare cell. In the four runs where we also counted
free-list refills, the free list handed out 369 to 1,744 cells::

    SPARE waits 0, list refills 1744, header to decision_valid worst 11, payload stored peak 13   (workload)
    SPARE waits 0, list refills 538, header to decision_valid worst 11, payload stored peak 13    (overload)

Read path
---------

The configuration read from the ring into ``u_config.reply_data`` must arrive within one core
cycle of a coincident edge. OpenSTA on the two synthesized netlists, with ideal clocks and no
wires, gives its latest arrival against 7.69 ns required::

    1.1  u_scq_release.visit[0] to u_config.reply_data[0]             arrival 3.691 ns, slack 4.00
    1.2  u_scq_release.config_address[3] to u_config.reply_data[11]   arrival 2.866 ns, slack 4.82

The registered read entry takes the subtraction off the path, which is 0.8 ns shorter than in
1.1.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - ``signoff run ... --only lock,design,bench``
     - PASS, 3 of 3 checks
   * - ``make bench-fill``
     - BENCH FILL PASS
   * - ``make test-queue-guard``
     - passed
   * - ``make test-bench-fill`` with ``test-fill-overflow`` left out
     - both bad probes rejected
   * - ``make test-fill-overflow``
     - fails: ``overflow_payload_fifo.patch`` no longer applies
   * - the 8 other overflow cases of ``test-fill-overflow``, run alone
     - every array named
   * - ``make test-unit-overflow``
     - fails: ``overflow_payload_fifo.patch`` and the first hunk of
       ``overflow_decision_fifo.patch`` no longer apply
   * - ``make unit``
     - 8 of 10 benches pass, and the buffer manager and SC-QAM release benches fail
   * - ``signoff run ... --only coverage,mutants``
     - coverage PASS, mutants FAIL: 25 of 30 caught in the draw over all modules (bar 85%)

The buffer manager bench fails in its line-rate rounds (49 pushes into the full payload FIFO).
Its line-rate model sends each decision 16 cycles after its header, where the RTL takes at most
13, so it stores 3 more words than the RTL can. With 19 storage entries it passes, and with 16,
17 or 18 it fails. The SC-QAM release bench fails one check: its
``UNDERFLOWS`` saturation case presets channel 15 in entry ``(15 - visit) mod 32``, where the
tap build holds it in entry ``(15 - phase) mod 22``. With that index, in a copy of the bench
that was not committed, it passes. Both benches and the two overflow patches are left for the
testbench work on release 1.2.

Of the five surviving mutants, four (9, 11, 18 and 19, in the SRAM wrappers) survive in release
1.1 too. The fifth is new: with the changed RTL, draw 14 falls on the decision FIFO's storage
read (``rtl/dsrx_payload_fifo.v:73``, bit 5 of ``storage[read_pointer]`` inverted in
``u_bufmgr.u_decision_fifo.out_data``), and no top-level run ever stores a decision (probe peak
0), so none reads the storage. A decision is stored only when the next one comes while the
writer still finishes a packet. That takes a 7-TS MPT packet whose writer starts 14 cycles
after its header (3 cycles of waiting at the pipeline entry), followed at once by the next frame.
The mutant needs such a case in a bench that the check runs.

Not checked
-----------

- No equivalence check, placement or layout timing was run on the 1.2 netlist, only the
  synthesis estimate and the read path above.
- That the writer never waits for a spare cell is reasoned from the RTL and not proved.
- ``make test-fill-overflow`` and ``make test-unit-overflow`` do not pass until their payload
  and decision FIFO patches are made again for the new depths.
