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

Where the registers are
-----------------------

``make synth`` at commit 88c037a (24 channels, per-channel registers of built channels only)
rebuilt the netlist of route-07 (72,195 cells, 15,745 registers). ``build/synth/cells.rpt`` now
also lists the largest register groups (``scripts/count_cells.py --registers``: registers whose
names agree once bit and entry indices are taken off). The 20 largest hold 9,828 of the 15,745
registers:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - what it holds
   * - ``u_bufmgr.u_payload_fifo.storage``
     - 2,240
     - payload FIFO, 32 words of 70 bits, waiting for the admission decision
   * - ``u_config.queue_entry``
     - 944
     - configuration request queue
   * - ``u_scq_release.rate``, ``accumulator``, ``underflows``
     - 768, 608, 512
     - pacing ring of 32 entries (rate, phase and underflow count of each SC-QAM channel)
   * - ``u_reorder.order_entry``
     - 672
     - ordered descriptor queue, 16 entries
   * - ``u_ofdm_release.fifo_data``, ``u_scq_release.fifo_data``
     - 512, 384
     - release FIFOs
   * - ``u_config.reply_word``
     - 512
     - response words on ``rsp_``
   * - ``u_reorder`` ``drops``, ``lost``, ``timeout``
     - 384, 384, 288
     - per-channel counters and timeout settings
   * - ``u_queue.u_ofdm_data.storage``
     - 256
     - OFDM word FIFO of the queue unit
   * - ``u_bufmgr`` ``held``, ``limit``
     - 216, 216
     - per-channel cell accounting and quota
   * - ``u_queue.u_scq_engine`` ``tail``, ``info_next``, ``head``, ``ready_count``
     - 4 x 198
     - per-channel chain pointers and counts of the SC-QAM queue engine
   * - ``u_reorder.handover_entry``
     - 140
     - handover queue

The registers alone are half of the planned 32,000 cells, and each register with a load enable
takes a multiplexer as well; the FIFOs add read multiplexers of their depth. The ten SRAM macros
are all in use, so none of these arrays can move into a memory without an eleventh macro, which
the requirements do not allow. The two reductions that did not change behaviour (24 channels,
registers of absent channels left out) were taken. The rest would need shallower FIFOs and
queues. The specification gives the payload FIFO's 32 words without deriving them, and no run
has measured its peak level, so we have no ground for a smaller depth and did not try one.
