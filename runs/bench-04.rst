bench-04: peak fill of the flip-flop arrays, and missing packets tied to the guard's counts
===========================================================================================

The buffers and queues that the ten SRAMs cannot hold sit in flip-flops, and the largest register
groups after synthesis are listed in ``runs/synth-01.rst``. No run had measured how full they get.
We added a probe that reports the peak fill of every array of more than about 100 registers in the
workload and stress runs of the top-level testbench. We also made the ``queue-guard`` case tie every
packet that goes missing under the descriptor queue guard to the counters at the ports, and added
two cases in which the guard meets long releases by timeout and by gap fill.

Peak fill
---------

``tb/dsrx_fill_probe.sv`` is a second top module beside ``dsrx_tb``. It reads each array's
occupancy through the RTL hierarchy (``dsrx_tb.dut``), takes width and depth from the array itself
(``$bits`` and ``$size``), and prints one line per array at the end of the run. Because it names
internal hierarchy, only ``make bench-fill`` compiles it, in the simulator, into
``build/bench_fill/runs/RUN``. The sign-off bench, which also runs on the netlists, never sees it.
``scripts/fill_table.py`` then builds the table and fails on a run that did not pass, a simulator
exit other than 0, an array or event line that is missing or does not parse, or a peak above the
built depth.

Occupancy is the count of words in the storage array (``stored`` of the FIFO modules,
``queue_count``, ``reply_count``, ``order_count``, ``handover_count``, ``fifo_count``). The four
FIFOs built from ``dsrx_payload_fifo`` and ``dsrx_word_fifo`` hold one more word in their output
register, which is not counted. The pacing ring counts entries with a non-zero ``RATE``. The two
per-channel arrays count channels in use at once: SC-QAM chains with ``nonempty`` set, and
channels whose ``cells_held`` is not zero.

``make bench-fill`` at commit 9801192 (runs named as in the sign-off command):

.. list-table::
   :header-rows: 1

   * - array
     - instance
     - width x built depth
     - workload
     - reorder
     - overload
     - backpressure
     - backpressure, seed 10
     - admission
     - config
   * - payload FIFO
     - ``u_bufmgr.u_payload_fifo.storage``
     - 70 x 32
     - 13
     - 10
     - 13
     - 11
     - 11
     - 10
     - 10
   * - decision FIFO
     - ``u_bufmgr.u_decision_fifo.storage``
     - 14 x 8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - configuration request queue
     - ``u_config.queue_entry``
     - 59 x 16
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - reply buffer
     - ``u_config.reply_word``
     - 32 x 16
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 15
   * - ordered descriptor queue
     - ``u_reorder.order_entry``
     - 42 x 16
     - 1
     - 2
     - 2
     - 3
     - 3
     - 14
     - 1
   * - handover queue
     - ``u_reorder.handover_entry``
     - 35 x 4
     - 1
     - 4
     - 1
     - 1
     - 1
     - 4
     - 1
   * - SC-QAM word FIFO
     - ``u_queue.u_scq_data.storage``
     - 64 x 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - OFDM word FIFO
     - ``u_queue.u_ofdm_data.storage``
     - 64 x 4
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 2
   * - SC-QAM pacing ring
     - ``u_scq_release`` ``rate``, ``accumulator``, ``underflows``
     - 59 x 32
     - 22
     - 2
     - 22
     - 6
     - 6
     - 5
     - 22
   * - SC-QAM release FIFO
     - ``u_scq_release.fifo_data``
     - 64 x 6
     - 0
     - 0
     - 0
     - 6
     - 6
     - 0
     - 0
   * - OFDM release FIFO
     - ``u_ofdm_release`` ``fifo_data``, ``fifo_keep`` and flags
     - 75 x 8
     - 1
     - 1
     - 1
     - 8
     - 8
     - 1
     - 1
   * - SC-QAM chains
     - ``u_queue.u_scq_engine`` ``head``, ``tail``, ``info_next``, ``ready_count``
     - 36 x 22
     - 17
     - 1
     - 12
     - 6
     - 6
     - 4
     - 22
   * - cell accounts
     - ``u_bufmgr.g_channel[*].g_built`` ``held``, ``limit``
     - 18 x 24
     - 18
     - 1
     - 13
     - 8
     - 8
     - 6
     - 23

What the table shows:

- The payload FIFO never held more than 13 of its 32 words, at line rate in the workload and
  overload runs.
- The release FIFOs and the handover queue fill to their depth whenever the port or the queue
  unit stalls, as their credits allow. That is their intended use, not an overflow.
- The pacing ring never uses 10 of its 32 entries, because 24 channels build only 22 SC-QAM
  channels.
- No run holds more than 7 commands in the request queue, so a command refused for a full queue
  is not reached by any of these runs. The reply buffer fills (15 of 16) only in the config run,
  where ``rsp_tready`` is held low.
- The decision FIFO and the SC-QAM word FIFO never store a word behind their output register.

Not in the table: the reorder unit's per-channel ``drops``, ``lost`` and ``timeout`` registers (one
per built channel, with no occupancy), the 4 x 16 ``fill_index`` beside the ordered queue, and the
other word FIFOs of fewer than 100 registers.

The probe also counts the guard's events, and prints one ``BURST`` line for each burst of commits
that release 8 slots or more. In the admission run it counted 3 hits dropped at entry, 330 cycles
of scans and 89 of resynchronizations waiting for room, 7 timeout releases and 8 gap fills. The
other runs have no drop at entry and at most 3 cycles of waiting scans.

The probe must fail on a bad input. ``make test-bench-fill`` runs it twice on the admission run:
once naming ``u_reorder_missing`` in place of ``u_reorder``, and once taking the handover queue as 2
entries deep. The target passes only if the table rejects both::

    tb/dsrx_fill_probe.sv:60: error: u_reorder_missing is not declared in the scope that the path reaches
    FAIL missing: simulator exit 1
    FAIL missing: no fill line for handover_queue
    ERROR: tb/dsrx_fill_probe.sv:245: FILL handover_queue peak 4 exceeds its built depth 2
    FAIL depth: handover_queue peak 4 exceeds its built depth 2
    BENCH FILL FAIL

Missing packets under the guard
-------------------------------

While the guard may drop, the scoreboard accepts a packet of channel 30 that never leaves and adds
it to the lower bound of ``DROPS``. ``check_guard_tie`` now ties these packets to the ports at the
end of the case. The number that never left must equal the rise of ``DROPS`` on channel 30, less
the drops that admission and the window explain. Each of them that a later packet followed must
also be declared lost, so the rise of ``LOST`` must be at least their number. A guard drop leaves
the window as it was, so the next packet is held behind the empty slot until the timeout declares
it lost. A descriptor lost after the window has passed its slot raises neither counter. A channel
that takes no header under the guard must have no packet missing under it. The check closes the
model's books and runs before the counter checks after draining, because Verilator stops at the
first error. It prints the sequence numbers::

    NOTE 47050: queue guard tie: channel 30, 3 packets never left (seq 889 890 891), 3 of them
        before a later one, DROPS rose by 3 (window 0 to 0), LOST rose by 3 (window at least 0)

Verilator (the sign-off bench check) gave seq 891 892 893 at cycle 46986, with the same counts.
The extra counter reads come after the case has drained, so the case keeps the timing of bench-03
(3 of 120 headers dropped).

``make test-queue-guard`` copies ``rtl/`` into ``build/queue_guard/CASE``, applies a patch from
``tests/cases`` to ``dsrx_reorder.v``, and runs the admission run on the copy in the simulator. It
runs the RTL too, which must pass. Every copy must fail, each with its expected message. We also
ran the copies by hand in Verilator, with the sign-off command's build line and the copy's
``dsrx_reorder.v``:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - the simulator
     - Verilator
     - the bench before this change (the simulator)
   * - ``queue_guard_uncounted``
     - the first hit dropped at entry is not counted
     - ``3 packets never left, but DROPS rose by 2``
     - the same
     - ``channel 30 DROPS reads 2, expected 3`` after draining
   * - ``queue_guard_lost``
     - the first channel 30 handover while 10 or more entries wait is marked truncated, so the
       queue unit frees its cells and no counter moves
     - ``3 packets never left, but DROPS rose by 2``, and ``LOST rose by 2, fewer than the 3
       slots that never left before a later packet``
     - ``4 packets never left, but DROPS rose by 3``, and the run stops
     - ``DROPS reads 2, expected 3`` and ``LOST reads 10, expected 11``
   * - ``queue_guard_lost_counted``
     - as ``queue_guard_lost``, and ``DROPS`` of channel 30 is raised for the lost packet as for
       a guard drop
     - ``LOST rose by 2, fewer than the 3 slots that never left before a later packet``
     - ``LOST rose by 3, fewer than the 4 slots that never left before a later packet``
     - ``LOST reads 10, expected 11``

The bench before this change already failed on all three copies through the counts that it reads
after draining, because the model adds every missing packet to the lower bound of ``DROPS`` and
follows ``LOST`` slot by slot. The new check makes the case itself name the sequence numbers and
the counter that disagrees. In the lost copies the simulator lists seq 853, 888 and 889 as missing,
and Verilator seq 876, 891, 892 and 893: one packet lost after its release, and the guard drops,
whose number the freed descriptor changes in the simulator from 3 to 2. The third copy keeps
``DROPS`` in step with the missing packets, and only ``LOST`` shows that one of them was never a
guard drop.

Timeout and gap-fill releases under the guard
---------------------------------------------

Two cases now close the admission run. Each holds 15 packets (188 bytes) on two channels behind a
missing one, and then sends 120 packets of 1 byte back to back on channel 30 while the bench marks
the guard as possible. In ``guard-timeout`` channels 0 and 1 have ``TIMEOUT`` 5 and time out in
neighbouring scan visits during the stream. In ``guard-fill`` the missing packets of channels 2 and
3 are sent after the 20th stream packet. The quotas of all other channels are set to 0, so that
neither the held runs, the fillers nor the stream are short of cells. Both cases end with the
tie above and the counter checks after draining.

The probe's ``BURST`` lines from the admission run of ``make bench-fill``::

    BURST timeout ch 0 15 slots at 50766, timeout ch 1 15 slots at 50774, order peak 9,
        scan waits 41, resync waits 0, drops at entry 0
    BURST header ch 2 16 slots at 63060, header ch 3 16 slots at 63090, order peak 5,
        scan waits 15, resync waits 0, drops at entry 0

Both releases meet the stream, and the scans wait for room for 41 and 15 cycles. No header is
dropped. This agrees with the reorder unit testbench at one handover in 2 cycles (peak 11, no drop,
in the specification's table). The queue unit takes a handover in about 2 cycles at the top level,
and bench-03 found that back-pressure on the output ports makes handovers faster, not slower. We
found no way to reach the 5-cycle row from the ports, so the guard's drop in these two cases, and
a timeout delayed by a scan's wait beyond ``TIMEOUT`` scan visits, are not reached. A wait of 41
cycles delays a timeout by less than the model's tolerance and is not seen at the ports. The
ports show only that every packet still leaves in order with exact counts.

A trial with quotas of 45 for the held channels and 84 for channel 30 left no cell for the gap
fillers. Admission dropped them, and the model failed with ``SC-QAM channel 2: TS 0 of uid 1211
not expected``. It does not follow a gap filler that is dropped while the guard may drop, and the
quotas of the case avoid that. This is a limit of the model, and it stays listed.

Sign-off bench check
--------------------

``signoff run signoff/dsrx.toml --only bench,coverage,mutants -j 4 --out
build/signoff/bench_check`` at commit 9801192, the bench as committed here:

.. list-table::
   :header-rows: 1

   * - check
     - bench-03 (a045e84)
     - bench-04
   * - bench
     - 12 runs pass
     - 12 runs pass, 71 s with build
   * - coverage, lines / branches
     - 99.058% / 97.244%
     - 99.058% / 97.244%
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - survivors
     - 9, 11, 18, 19
     - 9, 11, 18, 19

The admission run grew from 49,206 to 74,462 cycles in Verilator. Its walltime was 1.32 s (0.70 s
in bench-03), and the twelve runs took 10.7 s together, on a machine that other jobs shared. The
same check at commit d4e223d, whose bench differed only in the order of the final checks, gave
1.04 s and 8.1 s with the same coverage and mutant figures. The new cases reach no line or branch
that was uncovered before. We found no port-level test for mutants 9, 11, 18 and 19, and they stay
listed for the reasons given in ``runs/signoff-03.rst``.

Not done
--------

- The gate-level runs (``gatesim``) were not run. The new cases and the tie have run on the RTL
  alone, in the simulator and in Verilator.
- The RTL copies ran in Verilator by hand only. ``make test-queue-guard`` runs them in the
  simulator.
- No run fills the configuration request queue beyond 7 of 16 commands.
- The guard's drop in the timeout and gap-fill cases, and a timeout delayed beyond ``TIMEOUT``, are
  reached only by the reorder unit's own testbench.
- The model does not follow a gap filler dropped at admission or by the guard while the guard may
  drop.
