Open items
==========

Release 1.3 is release 1.2 with three RTL faults mended and laid out again on the same outline and
pins. It passed the whole sign-off from a clean clone (run signoff-12) and its release run at the
release bars (run release-1.3). The items below are what those runs leave open or did not check, first for release
1.3, then for release 1.1 as released. Release 1.2 as released has the items of release 1.3 with
its own figures (release-1.2), and the three faults (bench-06). Each item names the run or note
that found it.

Release 1.3
-----------

- The sign-off rtl check rests 6 of 44,704 compare points (``u_bufmgr.room_ok``,
  ``u_reorder.c5_lost[1:2]``, ``u_scq_release.accumulator[21][10]`` and
  ``u_scq_release.pending[0]`` and ``[10]``) on 20,000 random cycles rather than proof
  (signoff-11). The tool layer's equivalence proof of the same final netlist through its synthesis
  passed, with scan held off and no search for glitches.
- The clock tree of route-11 is about 0.24 ns longer than release 1.2's, since the tree stage
  padded ``clk_core`` to the divided clocks rather than the reverse. The hand-off clock report
  gives 2.912 ns of insertion for ``clk_d4`` at slow, 0.088 ns under the limit (signoff-11). Why
  the divided trees came out later was not examined.
- The block draws no fill. On release 1.3's final layout the density rules fail their minimums
  for Activ, Metal1 to Metal5 and TopMetal1, globally and in 8 to 30 windows of 800 um, as on
  release 1.2 (drc-06, drc-04), and the chip's fill must raise them (integration notes, section
  Fill and density). GatPoly passes. The kit's extra DRC rules (drc-06) and the strict antenna
  deck (release-1.3) found no marker on it. The sparse IR feed was not run.
- The decap cells of release 1.2 gave 3.82 nF of the 7.4 nF that the rule of the integration
  notes asks at 65.1 mW (signoff-09), so the chip provides about 3.5 nF (integration notes,
  section Decoupling). Release 1.3 has 776 decap cells fewer (114,719) at 65.7 mW, and its
  capacitance was not measured. The 5% droop budget behind that rule is assumed, and no dynamic
  drop was computed.
- Port hold at the fast corner under the hand-off constraints is +0.051 ns in ``func``
  (``rsp_tlast``) and +0.059 ns in ``shift`` (signoff-11), since the routed repair adds the
  hand-off output budgets, 0.02 ns tighter for the difference between the flow's extraction and
  sign-off's. That allowance was measured on one path of one layout (0.014 ns, route-10).
- Three mutants survive the sign-off mutant check in the SRAM wrappers (12, 20 and 21): the
  read-pending flag of buffer bank 0 and of the reorder descriptor SRAM set on writes too, and
  that of the reorder state SRAM always set. The check proves mutant 9 equivalent by itself on
  release 1.3. Each of the three is proved equivalent to the RTL in the unit that reads the
  wrapper, by k-induction, with an SRAM model that changes its output only on a read, as the
  kit's model does (``make mutant-proofs``, run mutants-01, repeated on release 1.3's RTL in
  release-1.3). No top-level test can therefore catch them. The proofs cut out
  the gated register groups and scan mode, set undefined values to 0 in both copies, and rest on
  our reading of the kit's model. The equivalence checker of the tool layer proves mutant 21 as
  well (``make mutant-equivalence``) and gave no answer on 12 and 20 in 600 s.
- The three faults mended after release 1.2 are reached only by unit cases (bench-06). The locked
  top-level bench passed on release 1.2 as on 1.3. The queue case models the release units (one
  ``clk_d4`` cycle sooner, no pacing, ``UNDERFLOWS`` not read), resets the two domains one at a
  time, and ran at seed 1, at ``NUM_CHANNELS`` 24 and 32. The parser case stops at the parser's
  ports.
- The SC-QAM release bench fails at ``NUM_CHANNELS`` 30 and 32, on faults of the bench found by
  a probe: at 32 it checks the disabled channels 600 cycles after their ``RATE`` write, before the
  engine has served the slots already pending (30 take about 750), and at 30 its saturation step
  finds channel 15's ring entry by its value, which channel 16 shares. Its ring case also writes
  rates over 2^19 from 26 channels on. It passes at 24, 26 and 28. The bench was not changed.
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
