Open items
==========

Release 1.2 passed the whole sign-off from a clean clone (run signoff-10) and its release run at
the release bars (run release-1.2), as release 1.1 did before it (runs signoff-07 and
release-1.1). The items below are what those runs leave open or did not check, first for release
1.2, then for release 1.1 as released. Each item names the run or note that found it.

Release 1.2
-----------

- The sign-off rtl check rests 5 of 44,698 compare points of release 1.2 (``u_bufmgr.room_ok``,
  ``u_reorder.c5_lost[1:2]``, ``u_scq_release.accumulator[21][10]`` and
  ``u_scq_release.pending[0]``) on 20,000 random cycles rather than proof (release-1.2). The tool
  layer's equivalence proofs of the same final netlist through its synthesis passed, with scan
  held off and no search for glitches.
- The outline goal ``die_area_um2`` is, from release 1.2 on, the window of the derived outline
  (5,900,000 to 5,950,000 um2), and release 1.2's bounding box of 5,938,181 um2 lies in it
  (route-08). Releases 1.0 and 1.1 keep their own goal (6,300,000 to 6,340,000 um2) in the
  limits of their commits; this was read in those commits, and neither was rebuilt.
- The block draws no fill. On release 1.2's final layout the density rules fail their minimums
  for Activ, Metal1 to Metal5 and TopMetal1, globally and in 8 to 30 windows of 800 um (drc-04),
  and the chip's fill must raise them (integration notes, section Fill and density). GatPoly
  passes. The kit's extra DRC rules and the strict antenna deck passed on the released layout
  (drc-05). The sparse IR feed was not run on release 1.2.
- The decap cells give 3.82 nF of the 7.4 nF that the rule of the integration notes asks at 65.1 mW
  (signoff-09), so the chip provides about 3.5 nF (integration notes, section Decoupling). The
  5% droop budget behind that rule is assumed, and no dynamic drop was computed.
- Setup binds on the buffer banks' SRAM read paths (+0.357 ns at slow in signoff-09), whose read
  registers now take their clock one buffer later than the tree's leaves (route-09). A later
  clock again would need the read registers' own paths and hold rechecked; it was not tried.
- Port hold at the fast corner under the hand-off constraints is +0.059 ns or more (route-10),
  since the routed repair now adds the hand-off output budgets, 0.02 ns tighter for the
  difference between the flow's extraction and sign-off's. That allowance was measured on one
  path of one layout (0.014 ns). Inputs get no added budget; ``scan_in[1]`` in ``shift`` keeps
  +0.059 ns.
- Four mutants survive the sign-off mutant check in the SRAM wrappers (9, 12, 20 and 21): the
  session SRAM's read register losing bit 15 between captures, the read-pending flag of buffer
  bank 0 and of the reorder descriptor SRAM set on writes too, and that of the reorder state SRAM
  always set. Each is proved equivalent to the RTL in the unit that reads the wrapper, by
  k-induction (k of 4 to 9), with an SRAM model that changes its output only on a read, as the
  kit's model does (``make mutant-proofs``, run mutants-01). No top-level test can therefore
  catch them. The wrapper's unit bench catches mutant 9, but the mutant check does not count unit
  benches. The proofs cut out the gated register groups and scan mode, set undefined values to 0
  in both copies, and rest on our reading of the kit's model. The equivalence checker of the tool
  layer proves mutant 21 as well (``make mutant-equivalence``), gave no answer on 12 and 20 in
  600 s, and reported a difference on 9 that its trace places in the power-up frame of register
  bits without reset, not in the mutated bit; that reading is not proved (Tool layer notes).
- The Liberty models of the scan flops give the data pin's setup and hold checks no condition on
  the scan enable, so shift mode times the functional data paths as scan capture. Their hold
  padding is placed by a repair that reads the shift-mode constraints at the functional period
  (route-09); no run measured how much of it a capture cycle needs.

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
  host to keep at most 16 commands waiting for execution, from a count of execution cycles, not
  from a run.
