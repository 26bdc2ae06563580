Open items
==========

Release 1.1 passed the whole sign-off from a clean clone (run signoff-07) and its release run at
the release bars (run release-1.1). The items below are what those runs leave open or did not
check, first for the area revision that the main tree is building as release 1.2, then for
release 1.1 as released. Each item names the run or note that found it.

Release 1.2, area revision
--------------------------

- Three flip-flop arrays are built deeper than the depth that the specification derives from
  their worst case (section Size): the payload FIFO (32 words and an output word against 19),
  the SC-QAM pacing ring (32 entries against 22) and the decision FIFO (8 words and an output
  word against 3). Together they hold about 1,650 registers with their multiplexers. The probe of
  run bench-04 saw at most 13, 22 and 0 of them filled. Release 1.2 cuts them to their derived
  depth. The plan's faults are design review rows DR-16, DR-17 and DR-19 (the ring's lost
  ``RATE`` writes, the payload FIFO's derivation, the ring's hold multiplexers), which close
  RR-2, RR-3 and RR-5 once their tests have run.
- Clock gates replace load multiplexers only where a trial tree on a trial placement shows that
  the gated groups still meet the clock targets (DR-20). The trial may gate no group. Registers on
  paths between ``clk_core`` and a divided clock stay ungated (DR-21).
- The block holds no decoupling cells, so the chip must provide decoupling for the block's 77 mA
  at the workload (integration notes, section Decoupling). Release 1.2 inserts decap cells as the
  last placement step before detailed routing (DR-22).
- The smaller L outline is derived at 53% starting utilization. Its bounding box misses the
  locked outline goal ``die_area_um2`` (6,300,000 to 6,340,000 um2, the outline of release 1.0)
  by design, so the goal is to be listed in ``signoff/pending`` with the figure of the new
  outline. On main the pending list is still empty. The north macro row's width is to be derived
  once in the floorplan note (DR-23).
- The figures of release 1.2 are pending in the README's table until its sign-off run.

Release 1.1
-----------

Sign-off coverage:

- The kit's extra DRC rules (4.1 hours with doubled time-outs on release 1.0, drc-02) and the
  strict antenna deck were not run on the ECO layout of release 1.1, nor was the sparse IR feed.
- The block draws no fill, and its Metal1 to TopMetal1 and Activ densities are under the kit's
  minimums. The integration note gives the figures for the chip's fill (drc-01).
- The sign-off rtl check rests 3 of 50,125 compare points of release 1.1 (``u_bufmgr.room_ok``
  and ``u_reorder.c5_lost[1:2]``) on 20,000 random cycles rather than proof (signoff-07). The
  tool layer's equivalence proofs of the ECO, which stand at release 1.1's commit, cover
  ``room_ok``. On release 1.0 the release run rested 2 of 49,942 points on random cycles.
- The failing case of the ECO's final-netlist proof ends as no answer (exit 2) with ``room_ok``'s
  data named as differing, rather than as a proved difference, because the 24 registers of
  ``free_cells`` and ``shared_cells`` pair by behaviour (eco-01).
- The hand-off timing models have no arc to the forwarded clocks ``ofdm_clk`` and ``scq_clk``,
  whose latencies go to the chip as numbers. The hand-off constraints time the outputs up to
  0.171 ns (``func``) and 0.335 ns (``shift``) tighter than the committed ones (Hand-off views
  note).

Function:

- The room check counts a store in flight within its channel's guarantee against the pool too,
  which can refuse a packet for up to six cycles that the landed sums would admit (ECO note).
- No top-level run reaches the two clamp branches of the pool in the room check. The entry-wait
  variant of the room race is built only in the unit bench (query spacing 5). On release 1.0 the
  top-level case fails on replies that never come rather than on ``FREE`` reading 511, which only
  the unit bench shows (eco-bench-01).
- Two of the probe's overflow cases overflow by one and two pushes only, so a change of the
  bench's timing could stop them overflowing (``test-fill-overflow`` would then fail). Several
  cases loosen a credit or slow a reader rather than cut a depth (eco-bench-01).
- Four mutants survive the mutant check (9, 11, 18 and 19 in run signoff-03), for which no
  port-level test was found.
- The descriptor queue's room guard drops headers in one top-level case (``queue-guard`` in the
  admission run, 3 of 120 headers, bench-04), where every missing packet must match a rise of
  ``DROPS`` and ``LOST`` on its channel. Timeout and gap-fill releases meet an in-order stream at
  the top level (``guard-timeout``, ``guard-fill``) without a drop. A guard drop in those cases,
  and a timeout delayed beyond ``TIMEOUT``, are reached only by the reorder unit's own bench,
  because the ports give no handover slower than about 2 cycles.
- The reference model does not follow a gap filler that is dropped while the guard may drop. This
  was found in a trial of the ``guard-fill`` case with tighter quotas (bench-04).
- No top-level run fills the configuration request queue beyond 7 of its 16 commands, so a
  command refused for a full queue is not reached from the ports. The interface note tells the
  host to split batches of more than 16 commands, from a count of execution cycles, not from a
  run.
