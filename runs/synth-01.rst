synth-01 and synth-02: first synthesis of the whole design
==========================================================

The whole RTL was synthesized at the slow corner against the ``func`` constraints with
``make synth`` (synth-01 at the top of commit 0b82f2e, synth-02 at 84d274a).

synth-01 reported that the clk_d4 clock was missed by 9 ns on a path from ``rst_d4_n`` to
``scq_data[49]``, and synthesis then relaxed the whole clock::

    [FLOW-040] 77411 cells, 16517 of them registers ... the clock of 32.55 ns is missed by 9.00 ns, at scq_clk
    [FLOW-046] the latest path runs from rst_d4_n to scq_data[49]

The SC-QAM port was driven from the FIFO head through a multiplexer that the domain reset
forced to zero. Through the scan bypass of the ``rst_d4_n`` synchronizer this made a
combinational path from the reset pin to the port. We registered the port outputs and clear
them at the first edge of a domain reset (commit 8ede7ac). synth-02 then met the core clock by
0.15 ns in the synthesis estimate.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells (32 channels)
     - registers
     - cells (24 channels)
     - plan
   * - ``u_bufmgr``
     - 20,951
     - 4,315
     - 20,878
     - 4,500
   * - ``u_reorder``
     - 16,927
     - 3,063
     - 16,683
     - 3,500
   * - ``u_queue``
     - 15,593
     - 3,189
     - 13,359
     - 6,000
   * - ``u_config``
     - 9,751
     - 1,801
     - 9,703
     - 4,000 with lookup
   * - ``u_scq_release``
     - 6,324
     - 2,626
     - 6,225
     - 8,000
   * - ``u_ofdm_release``
     - 3,037
     - 805
     - 3,045
     - 1,600 with clocks
   * - ``u_lookup``
     - 1,928
     - 433
     - 1,929
     -
   * - ``u_parser``
     - 1,649
     - 341
     - 1,638
     - 3,500
   * - ``u_clkrst`` and top
     - 1,211
     - 16
     - 969
     -
   * - total
     - 77,371
     - 16,589
     - 74,429
     - 31,000

Channel count
-------------

The sizing rule sets ``NUM_CHANNELS`` to the value within 24 to 32 that comes nearest 32,000
cells. Both ends are far above it, and 24 channels save only 2,942 cells (4%), because per-channel
state is a small part of our units. Most of the size is in the payload FIFO and the per-channel
counters and registers held in flip-flops, in the buffer manager, the reorder unit and the
queue. We keep ``NUM_CHANNELS`` at 32 for now, because 24 would give up 8 SC-QAM channels for 4%
of the area, and list the cell count as open. Earlier reworks already cut the SC-QAM release from
19,080 cells to 6,324 (one pacing engine in place of 30 accumulators), the queue from 19,400 to
15,600 and the buffer manager from 21,100 to 20,950.

Not run: synthesis at 28 channels.

Later applied: route-07 builds the design at 24 channels, as the rule gives, with the
per-channel registers of channel numbers that are not built left out (72,205 cells).
