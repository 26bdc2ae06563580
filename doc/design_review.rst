Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases
was worked through it later. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. The state of each test is in
the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - One 7-TS packet (21 cells) on each of 30 SC-QAM channels needs 630 cells against 384
       (462 on the 22 channels that are built).
       A lost OFDM packet then holds the next 15 (345 cells) and, with no other remedy,
       ``s_axis_tready`` falls and every channel starves.
     - Per-channel quotas as guaranteed minimums with the rest shared. Whole-packet admission at
       the header from the IP length, all cells reserved at once, drop and count otherwise.
       Packing and depth targets stated in the specification.
     - Bench run ``overload``: other channels keep their rate, drops counted per channel, ``FREE``
       back to 384 when traffic stops.
   * - DR-02
     - high
     - Line-rate 7-TS traffic brings 7.74 B per cycle and the buses drain at most 6 B, so a
       buffer-held ingress falls to 5.9 Gb/s and misses 7.86 Gb/s.
     - ``s_axis_tready`` is low only in reset and initialization, and excess is dropped by
       admission.
     - Bench run ``workload``: ``FIGURE ingress_gbps`` at least 7.86, no drop or underflow on
       in-rate channels.
   * - DR-03
     - high
     - 16 lost packets in a row leave the next packet with no slot and no timer, so the channel
       stays silent. A sender restarting at 0 while 30,000 is expected is dropped for up to
       32,767 packets.
     - A packet ahead of the window moves the head. Resynchronization after ``RESYNC`` late
       packets and on every session write. Per-channel timeout.
     - Message model of the reorder protocol. Bench run ``reorder``, case DR-03 (20-packet
       loss burst, restart at 0, wrap through 65535).
   * - DR-04
     - medium
     - A weighted read/write split costs ingress beats whenever reads take a share of the
       collisions.
     - The ingress write always wins its bank, reads take fixed priority, the split is not used.
     - Bench run ``workload`` with both release units at full rate, and the SC-QAM latency
       check (four ``clk_d4`` cycles).
   * - DR-05
     - medium
     - 32 sessions in 128 sets of 2 ways put a third session in one set in 23% of cases, so a
       channel cannot be installed.
     - A separate hash for each way, failed inserts counted in ``INSERT``, the configuration
       session recognized by comparison.
     - Bench run ``config``: 32 sessions, three of them sharing ``h0``, then traffic on all 32.
   * - DR-06
     - high
     - A header and a timeout scan of one channel overlap in the single-port state SRAM, and the
       scan's write-back overwrites the header's update, stranding a packet and its cells.
     - Headers, scan and configuration share one state pipeline with channel compare and
       forwarding of the newest result into the update stage.
     - Pipeline model. Reorder unit test of back-to-back headers meeting a timer expiry. Bench
       run ``admission``, case DR-06.
   * - DR-07
     - high
     - ``rst_d4_n`` in the middle of a TS packet leaves the core queue mid-packet, so the channel
       resumes without the sync byte, and a one-cycle reset delivers an unrequested word.
     - The queue sees divided resets on a coincident edge, drops partly sent packets and
       in-flight words, frees that domain's packets and restarts at packet and TS boundaries.
     - Bench runs ``reset_d4`` and ``reset_d2``: a 1,000 ns pulse in mid-packet, well over the
       two periods of the domain's clock that a reset needs, and an access in the first cycle
       after release. Their pulses of one domain cycle and one core cycle are shorter than that
       width and may be ignored, so for those the case shows only that no error follows.
   * - DR-08
     - high
     - After ``rst_core_n`` the link chain, state bitmaps and session valid bits hold old values,
       so the first beat follows random pointers.
     - Fresh-cell counter before the free list, initialization of state and session words with
       ``s_axis_tready`` low until it ends.
     - Bench run ``reset_core`` (mid-traffic reset, beat in the first ready cycle), gate-level
       runs from random starts.
   * - DR-09
     - medium
     - A core reset just after a coincident edge clears the dividers and sends a
       sub-nanosecond pulse down both trees and out on the forwarded clocks.
     - Dividers without asynchronous reset, stopped at the end of a whole ``clk_d4`` period and
       restarted on a coincident edge.
     - Bench run ``phase``, case DR-09: core reset at every divider phase, pulse widths and
       phase checked at the ports. The timed simulation of the final netlist (``make
       phase-timed``) checks the phase at the tree leaves at both corners, with one-cycle reset
       pulses at each divider phase.
   * - DR-10
     - high
     - A multicycle of 2 on a ``clk_d2`` boundary register loaded after a coincident edge would
       accept 16.276 ns where 8.138 ns exist.
     - Exceptions follow when a register loads. All core to divided transfers are single-cycle
       paths with load strobes, and no multicycle path is used.
     - Sign-off exceptions check. Bench assertion that SC-QAM outputs change only after a
       ``scq_clk`` rising edge.
   * - DR-11
     - medium
     - The core-to-divided window is 5.5 to 6 ns after uncertainty, skew and derate, not 7.5 ns,
       and SC-QAM state spread up to 2 mm from the queue.
     - Boundary registers on both sides placed next to each other, the SC-QAM release in the
       band beside the queue.
     - Placed timing at the slow corner. Coincident-edge skew report at both corners.
   * - DR-12
     - medium
     - A bank clocked 0.6 ns early uses the whole skew limit.
     - No intentional SRAM clock advance, SRAM clock pins counted in the skew report.
     - Skew script of the project, with macro clock pins listed.
   * - DR-13
     - medium
     - SRAM supply pins cover only bands of the macro height, and a regular 50 um Metal5 pitch
       misses the ``VDDARRAY!`` band of ``u_rstate`` in two placements out of three.
     - Per-macro Metal5 straps placed from each instance's queried pin rectangles.
     - Supply connection check in the flow. Sign-off grid and LVS.
   * - DR-14
     - low
     - ``u_rstate`` and ``u_rdesc`` with 40 um halos need 1,361 um in a north-west leg of 0.6 W.
     - The bounding width is taken at least from the macro row.
     - Floorplan check script (macros inside the core with halos, no overlap, orientation).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - A window jump or resynchronization declared held packets lost, and their cells were
       never freed, so four jumps used up a channel's quota.
     - Held packets that leave the window are sent in sequence order; only empty slots are
       declared lost.
     - Message model. Bench run ``reorder``, case review-1 (head 100 missing, 103 held, 120
       arrives).
   * - SR-2
     - high
     - A new packet could overwrite a slot descriptor not yet read out, so one packet was sent
       twice and another leaked.
     - Descriptor writes and slot reads pass through one ordered queue.
     - Message model. Bench run ``reorder``, case review-2 (head 0 missing, 1 to 15 held, 0 then
       31).
   * - SR-3
     - high
     - A packet was committed at its header, so a truncated frame sent stale cells or took in
       the next packet.
     - Handover waits for the stored report, and a truncated packet is freed without being
       sent.
     - Bench run ``parser``, case review-3 (1,400 bytes stated, 200 sent).
   * - SR-4
     - medium
     - A channel at its quota dropped the late packet its window waited for, even with the
       buffer mostly free.
     - Quotas are guaranteed minimums, and cells beyond every channel's unclaimed guarantee are
       shared.
     - Bench run ``admission``, case review-4.
   * - SR-5
     - high
     - An asynchronous clear of a divided-domain boundary register reached the running core
       domain at an arbitrary time.
     - ``rst_d2_n`` and ``rst_d4_n`` are synchronized on both edges and applied synchronously.
     - Bench runs ``reset_d4`` and ``reset_d2``, case review-5. Sign-off crossing check.
   * - SR-6
     - medium
     - Configuration reads with ``rsp_tready`` low had no defined outcome once the reply buffer
       was full.
     - A 16-word reply buffer, reads refused and counted when their reply does not fit, a tag
       in every reply.
     - Bench run ``config``, case review-6.

Release 1.0 review
------------------

The released RTL was read again against its accounting pipeline, and so was a plan to cut the
depths of three flip-flop arrays for the next layout revision. The first row is fixed by the
functional ECO of release 1.1 (Functional ECO note). Of the plan's faults, the probe's is fixed
here, and the other three are closed in the area revision by rows DR-16, DR-17 and DR-19 below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RR-1
     - high
     - Two one-cell stores on channel 30 with quotas at 0 and one free cell: the second room
       query, six cycles after the first, reads the free cells and the pool before the first
       reservation's sum stage. Both are admitted, ``FREE`` wraps to 511, the cell writer waits
       on an empty free list, and the payload and decision FIFOs overflow uncounted.
     - The room check counts every store in flight from the cycle after its query, and shows a
       channel's held cells and quota as they stood before its events in the change and sum
       stages (specification, section "Room check and reservation"). Release 1.1, by ECO.
     - Buffer manager unit cases at query spacings up to 6, and the top-level case in bench run
       ``admission``; both fail on release 1.0 (ECO bench record).
   * - RR-2
     - high
     - A pacing ring cut to 22 entries, held in its idle cycles, loses ``RATE`` writes to odd
       channels.
     - Closed in release 1.2 by DR-16: every entry of the ring has its own write path.
     - Ring case of the SC-QAM release unit bench and ``make test-ring-fault`` (DR-16, run
       bench-05), and the ``RATE`` and ``UNDERFLOWS`` reads of DR-21.
   * - RR-3
     - medium
     - The payload FIFO derivation counts 19 words where the RTL holds 18, and puts the
       decision at header + 13.
     - Closed in release 1.2 by DR-17: the depth is derived again against the storage depth with
       the RTL's own cycle counts.
     - Buffer manager unit case at the new full depth with a push and a pop in one cycle (DR-17,
       run bench-05).
   * - RR-4
     - medium
     - The peak-fill probe cannot see an overflow, so a depth cut below the peak would pass it.
     - The probe counts refused pushes of every array it watches and fails on any.
     - Probe cases that overflow each watched FIFO (bench record of the ECO).
   * - RR-5
     - low
     - A ring held in its idle cycles costs about 1,300 hold multiplexers, which eats much of
       the area that the cut saves.
     - Closed in release 1.2 by DR-19: the ring that costs least is built.
     - Cells and area by unit at synthesis (DR-19, runs synth-03 and gate-trial-01).

Area revision review
--------------------

These are the findings on the plan of release 1.2. Each row names its test and the run that
recorded it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-16
     - high
     - A pacing ring of 22 entries that holds in its idle cycles loses ``RATE`` writes to odd
       channels at 10 of the 32 visit phases.
     - Every entry has a write path of its own, and reads use the same index as writes.
     - Ring case of the SC-QAM release unit bench: ``RATE`` of every SC-QAM channel written and
       read back at every visit phase, which fails on the fault patch of ``make test-ring-fault``
       (run bench-05).
   * - DR-17
     - medium
     - The payload FIFO derivation is wrong as written: the FIFO holds 18 words, not 19, and the
       decision comes at header + 13, not + 14.
     - The depth is derived against the storage depth with the RTL's cycle counts, and the
       specification and the RTL carry one figure.
     - Buffer manager unit case at the new full depth with a push and a pop in one cycle
       (run bench-05).
   * - DR-19
     - low
     - Holding the ring costs about 1,300 multiplexers against 590 flip-flops removed.
     - The ring that costs least is built, and the outline is derived from what is built.
     - Cells and area by unit at synthesis, release 1.1 against 1.2 (runs synth-03 and
       gate-trial-01, specification section Size).
   * - DR-20
     - high
     - A clock gate with its buffers adds 0.5 to 0.6 ns of insertion delay against 0.29 ns of
       headroom to the insertion limit.
     - The gate level is budgeted by a trial tree on a trial placement, which decides the groups
       that are gated.
     - Trial layout with clock reports at both corners, the sign-off clock group and the timed
       phase simulation (run gate-trial-01), and the same checks on the layouts of release 1.2
       (runs route-08 and signoff-08, then route-09 and signoff-09 with the bank read registers'
       later clock).
   * - DR-21
     - medium
     - The ring's ``RATE`` and ``UNDERFLOWS`` entries launch a path of one ``clk_core`` cycle into
       ``u_config.reply_data``.
     - Registers on paths between ``clk_core`` and a divided clock stay ungated.
     - Setup slack at the slow corner from ``RATE`` and ``UNDERFLOWS`` into ``reply_data``
       (``make ring-read-slack``), and a ``RATE`` and ``UNDERFLOWS`` read of every channel at
       every visit phase in the ring case (runs bench-05, signoff-08 and signoff-09).
   * - DR-22
     - medium
     - Decap cells placed as spacer cells leave no room for repair, and filler removal strips
       them.
     - Decaps are inserted as the last placement step before detailed routing and kept by every
       later step, with a reserve of free sites in each row.
     - No ``DPL-0036`` or ``DPL-0037`` in the stage logs, the decap count of the final DEF equal to
       the count inserted (``make check-decap``), and ``M1.b`` clean (runs route-08 and
       signoff-08, route-09 and signoff-09).
   * - DR-23
     - low
     - The north macro row's width is given as three different figures.
     - One figure, derived in the floorplan note and used by the macro script.
     - Floorplan check on the outline of release 1.2, which fails on release 1.1's outline
       (``make test-check-floorplan``, run route-08).
