Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with
5% derates and the specification's uncertainties; placement figures use placement parasitics
and ideal clocks. Cell counts are from synthesis at the slow corner, macros included, unless a
row says placed. The die column gives the outline and, where measured, the utilization of the L
core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - die
   * - synth-01
     - 0b82f2e + top
     - synthesis
     - clk_d4 relaxed
     -
     -
     -
     -
     - 77,401
     -
   * - synth-02
     - 84d274a
     - synthesis
     - +0.15 (estimate)
     -
     -
     -
     -
     - 77,371, 16,589 registers
     -
   * - synth-02-n24
     - 84d274a, NUM_CHANNELS 24
     - synthesis
     - +0.04 (estimate)
     -
     -
     -
     -
     - 74,429
     -
   * - place-01
     - 3482972
     - global placement
     - -0.796 (clk_core)
     - -33.57
     - +1.05
     - 8 tracks (estimate)
     -
     - 2.86 mm2 of cell area
     - 2,696 x 2,434 um
   * - place-02
     - 18f5e7f
     - global placement
     - -2.060 (clk_core)
     - -86.42
     -
     -
     -
     - 76,710
     -
   * - place-03
     - 18f5e7f + placement setup repair
     - global placement
     - +0.245 (clk_core)
     - 0
     - +1.51
     - 1 track (estimate)
     -
     -
     - 2,693 x 2,431 um, 54.2% of the L core
   * - route-01 (snap1)
     - e33938a
     - GDS, partial sign-off
     - +0.22 slow (flow), shift hold -0.83 (sign-off)
     - 0 func
     - +0.10 fast (flow)
     - 0
     - 0 router
     -
     - 54.2% of the L core
   * - route-02 (snap2)
     - 7eaca06 + check fixes
     - GDS, partial sign-off
     - +0.285 (flow, extracted)
     - 0
     - +0.08 fast (flow)
     - 0
     - 0 router
     -
     - 2,694 x 2,434 um, 55.0% of the L core
   * - route-03
     - 81c1866
     - GDS
     - +0.168 (flow, extracted)
     - 0
     - +0.08 fast (flow)
     - 0
     - 0 router
     -
     - 55.0% of the L core
   * - route-04 (snap4)
     - 0c24335 (RTL 0df2aa4)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.295 (sign-off, all modes and corners)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 77,221
     - 6.56 mm2
   * - route-05 (snap5)
     - 9175558
     - GDS, whole sign-off stopped: shift-mode hold -0.124 ns
     - +0.18 (flow, extracted)
     - 0
     - -0.124 shift (sign-off)
     - 0
     - 0 router
     - 77,377
     -
   * - route-06 (snap6)
     - 250ebb5 (RTL 9175558)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.218 (sign-off, all modes and corners)
     - 0
     - +0.074 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 77,377
     - 6.58 mm2
   * - route-07a
     - c5f58fa (NUM_CHANNELS 24)
     - GDS, sign-off checks but function, power and IR: pass
     - +0.286 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 74,807
     - 6.46 mm2
   * - route-07
     - 2b575a6 (RTL 5a36aec)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.319 (sign-off, all modes and corners)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 72,195
     - 6.34 mm2
   * - phase-timed-01
     - 6dfd40d (layout of route-07)
     - timed simulation of the final netlist, slow and fast: PASS, coincident edges within 0.089 ns
     -
     -
     -
     -
     -
     -
     -
   * - handoff-01
     - d763ee2 (layout of 1db7545)
     - hand-off views of the final layout, sign-off slack only
     - +0.319 (sign-off slack run)
     - 0
     - +0.055 (sign-off slack run)
     -
     -
     - unchanged
     - unchanged
   * - ir-01
     - bfde580 (layout of route-07)
     - IR check alone, a quarter of the feed points: 0.115% VDD, 0.202% VSS
     -
     -
     -
     -
     -
     - unchanged
     - unchanged
   * - signoff-06
     - 839d024, clean clone (layout of route-07, outline fixed)
     - GDS, whole sign-off with the outline goal: SIGNOFF PASS
     - +0.319 (sign-off, all modes and corners)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 72,195
     - 6,336,358 um2
   * - drc-02
     - bfde580 (layout of route-07)
     - the sign-off command's DRC with the kit's extra rules, time-outs doubled: 0 markers
     -
     -
     -
     -
     - 0 (862 rules)
     - unchanged
     - unchanged
   * - release-1.0
     - 21c5b38, clean clone (layout of route-07, outline fixed)
     - GDS and hand-off views, ``make signoff`` and the ``--release`` run: SIGNOFF PASS
     - +0.319 (sign-off, all modes and corners)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 72,195
     - 6,336,358 um2
   * - eco-01
     - release 1.0 layout with the room-check fix
     - functional ECO to GDS; sign-off slack, electrical, frozen, routing and placement checks
     - +0.193 (sign-off, all modes and corners)
     - 0
     - +0.055 (sign-off)
     - 0 (router)
     - 0 (router)
     - 93,767 placed without fill: 2,074 added and 604 removed
     - unchanged (frozen)
   * - signoff-07
     - 0c7b7b1, clean clone (release 1.0 and its ECO)
     - both releases to GDS, whole sign-off of each with ``--record``: SIGNOFF PASS twice
     - +0.193 (release 1.1), +0.319 (release 1.0)
     - 0
     - +0.055 (both)
     - 0
     - 0 (sign-off deck)
     - 72,846 and 72,195
     - 6,336,358 um2
   * - release-1.1
     - 0c7b7b1, clean clone (ECO layout of release 1.1)
     - the ``--release`` run of release 1.1: SIGNOFF PASS
     - +0.193
     - 0
     - +0.055
     - 0
     - 0 (sign-off deck)
     - 72,846
     - 6,336,358 um2
   * - gate-trial-01
     - e314bfe and 5bacb18, buffer manager connection in a copy, derived outline
     - routed, hand-off extraction
     - +0.259 (router's extraction)
     - 0
     - +0.076
     - 0
     - 0 (router)
     - 62,504
     - 2,626.08 x 2,373.84 um
   * - signoff-08a
     - 42a5ce1, clean clone
     - whole sign-off: SIGNOFF FAIL (clock-pin slew at typical, outline goal)
     - +0.203
     - 0
     - +0.017
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um
   * - route-08, signoff-08
     - ce29fea, clean clone
     - whole sign-off: SIGNOFF OPEN, outline goal only
     - +0.196
     - 0
     - +0.059
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - route-09a
     - 34939d9 without its shift-mode repair change
     - routed, flow's extraction (useful skew alone)
     - +0.160 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - 60,512
     - 2,562.72 x 2,317.14 um
   * - signoff-09a
     - 34939d9, clean clone
     - whole sign-off: SIGNOFF OPEN, outline goal only; hand-off port check failed after it
     - +0.357
     - 0
     - +0.0365
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - route-09, signoff-09
     - 81fef39, clean clone
     - whole sign-off: SIGNOFF OPEN, outline goal only
     - +0.357
     - 0
     - +0.065
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - drc-03
     - 81fef39 (layout of route-09)
     - the sign-off command's DRC with the kit's extra rules, time-outs doubled: 0 markers
     -
     -
     -
     -
     - 0 (862 rules)
     - unchanged
     - unchanged
   * - route-10
     - 26a494f
     - routed, ``--only slack,electrical``: 61 of 61 items; hand-off port hold at fast +0.059 ns
     - +0.357
     - 0
     - +0.065
     - 0
     - 0 (router)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - drc-04
     - 26a494f (layout of route-10)
     - the sign-off command's DRC with the density rules: minimum densities fail as expected
     -
     -
     -
     -
     - 14 density rules, no other
     - unchanged
     - unchanged
   * - drc-05
     - 26a494f (layout of route-10, released)
     - the kit's extra DRC rules (862, 0 markers) and the strict antenna deck (0 markers)
     -
     -
     -
     -
     - 0 (862 rules)
     - unchanged
     - unchanged
   * - signoff-10
     - 8e917d2, clean clone
     - whole sign-off (``make signoff``): SIGNOFF PASS, every project check passed
     - +0.357
     - 0
     - +0.065
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - release-1.2
     - d2e231e (release 1.2), same clone
     - the ``--release`` run of release 1.2: SIGNOFF PASS; ``make handoff`` and ``make test-handoff`` pass
     - +0.357
     - 0
     - +0.065
     - 0
     - 0 (sign-off deck)
     - 60,512
     - 2,562.72 x 2,317.14 um, 53.0%
   * - mutants-01
     - a437e27 (RTL of release 1.2)
     - the four surviving mutants proved equivalent in their units (k-induction)
     -
     -
     -
     -
     -
     -
     -
   * - bench-06
     - 2b03bee
     - unit cases of the sequence cut, the purge level and the intake at a domain reset, each seen
       to miss on release 1.2's code
     -
     -
     -
     -
     -
     -
     -
   * - route-11
     - 0dfa2a4 (RTL), a88d2c0 (pins)
     - GDS of the mended RTL with release 1.2's pins; flow checks clean
     - +0.430 (flow, extracted)
     - 0
     -
     - 0
     - 0 (router)
     - 60,547
     - 2,562.72 x 2,317.14 um
   * - signoff-11
     - 0dfa2a4, main build
     - whole sign-off (``make signoff``): SIGNOFF PASS, every project check passed; ``make
       handoff`` and ``make test-handoff`` pass
     - +0.440
     - 0
     - +0.075
     - 0
     - 0 (sign-off deck)
     - 60,547
     - 2,562.72 x 2,317.14 um
   * - signoff-12
     - 3c95ab6 (release 1.3), clean clone
     - whole sign-off (``make signoff``): SIGNOFF PASS, record 17 of 17, every project check passed
     - +0.440
     - 0
     - +0.075
     - 0
     - 0 (sign-off deck)
     - 60,547
     - 2,562.72 x 2,317.14 um
   * - release-1.3
     - 3c95ab6 (release 1.3), same clone
     - the ``--release`` run of release 1.3: SIGNOFF PASS; ``make handoff`` and ``make test-handoff`` pass
     - +0.440
     - 0
     - +0.075
     - 0
     - 0 (sign-off deck)
     - 60,547
     - 2,562.72 x 2,317.14 um
   * - drc-06
     - 0dfa2a4 (layout of route-11, released)
     - the kit's extra DRC rules (862, 0 markers); the density rules: minimum densities fail as expected
     -
     -
     -
     -
     - 0 (862 rules); 14 density rules
     - unchanged
     - unchanged

Records
-------

- `synth-01 and synth-02 <synth-01.rst>`_: first synthesis of the whole design, cell counts
  by unit and the channel count.
- `place-01 <place-01.rst>`_: first placements of the whole design on the L floorplan
  (place-01 to place-03).
- `route-01 <route-01.rst>`_: first route to GDS and the first sign-off checks on it.
- `signoff-01 <signoff-01.rst>`_: the sign-off command on route-02, every check but the function
  group, power and IR.
- `bench-01 <bench-01.rst>`_: the top-level bench on the integrated RTL.
- `signoff-02 <signoff-02.rst>`_: timing and DRC of route-03.
- `bench-02 <bench-02.rst>`_: the bench in classes (37 s to build), and the two design faults it
  found.
- `signoff-03 <signoff-03.rst>`_: the whole sign-off of route-04, SIGNOFF PASS. Its figures are in
  ``signoff.csv``, which the sign-off command writes with ``--record``.
- `route-05 <route-05.rst>`_: the queue guard, the shift-mode hold miss of route-05 and the ECO
  stages of route-06.
- `signoff-04 <signoff-04.rst>`_: the whole sign-off of route-06, SIGNOFF PASS.
- `route-07 <route-07.rst>`_: the design at 24 channels, the per-channel registers of channel
  numbers that are not built, and the IR feed points.
- `signoff-05 <signoff-05.rst>`_: the whole sign-off of route-07, SIGNOFF PASS, repeated by ``make signoff``
  in a clean clone of a15c576 (SIGNOFF PASS, record matched).
- `signoff-06 <signoff-06.rst>`_: the whole sign-off from a clean clone against the limits with
  the outline goal, SIGNOFF PASS.
- `ir-01 <ir-01.rst>`_: the IR check with a quarter of the feed points.
- `bench-03 <bench-03.rst>`_: a top-level case that reaches the descriptor queue guard.
- `clock-skew <clock-skew.rst>`_: the coincident-edge skew report at both corners, from the release
  run on the hand-off SPEF.
- `drc-01 <drc-01.rst>`_: the kit's extra and density rules and a strict antenna deck on the layout
  of route-07.
- `phase-timed-01 <phase-timed-01.rst>`_: timed simulation of route-07 at both corners, in which
  ``clk_d2`` and ``clk_d4`` keep their phase to ``clk_core`` through every reset case.
- `bench-04 <bench-04.rst>`_: peak fill of the flip-flop arrays in seven top-level runs, packets
  missing under the descriptor queue guard tied to ``DROPS`` and ``LOST``, and the guard under
  timeout and gap-fill releases at the top level.
- `bench-05 <bench-05.rst>`_: the pacing ring's RATE and UNDERFLOWS written and read at every visit
  phase, with the fault of a ring that holds in its idle visits, the payload FIFO at full, and the
  overflow cases at the release 1.2 depths with their refused pushes.
- `handoff-01 <handoff-01.rst>`_: the hand-off views of the final layout, their parasitics against
  sign-off's, the reference latencies by corner and the LEF read-back.
- `drc-02 <drc-02.rst>`_: the kit's extra DRC rules on the final layout with doubled time-outs.
- `release-1.0 <release-1.0.rst>`_: the release run of release 1.0, SIGNOFF PASS at the release
  bars, with the hand-off views.
- `eco-bench-01 <eco-bench-01.rst>`_: the room race of the buffer manager in the unit bench and the
  admission run (the ECO's bench patch), failing on the release RTL and passing on the patched
  copy, and every push into a full flip-flop FIFO made to fail.
- `eco-01 <eco-01.rst>`_: the room-check fix as a functional ECO on the release 1.0 layout, the
  setup misses of its first two builds and the clock change that the frozen check found.
- `signoff-07 <signoff-07.rst>`_: ``make signoff`` from a clean clone, building release 1.0 and
  its ECO and signing off both, SIGNOFF PASS for each.
- `release-1.1 <release-1.1.rst>`_: the release run of release 1.1, SIGNOFF PASS at the release
  bars, with the hand-off views of the ECO layout.
- `gate-trial-01 <gate-trial-01.rst>`_: clock gates of 4 registers as leaves of the tree against
  one gate a group with its own tree, on trial placements, and the gated groups of release 1.2.
- `decap-01 <decap-01.rst>`_: the derived outline and decap cells on release 1.1's netlist, and
  the repair probes that made the decap cells core cells.
- `route-08 <route-08.rst>`_: release 1.2 on its derived outline, the clock-pin slew of its first
  build and the tree-stage fix.
- `signoff-08 <signoff-08.rst>`_: the whole sign-off of release 1.2 from a clean clone, SIGNOFF
  OPEN with the outline goal as its only item not passed.
- `route-09 <route-09.rst>`_: what bound release 1.2's setup, useful skew on the buffer banks' read
  registers (trial route-09a), and shift-mode hold repair that keeps functional setup.
- `drc-03 <drc-03.rst>`_: the kit's extra DRC rules on the final layout of release 1.2, 862 rules
  without a marker.
- `signoff-09 <signoff-09.rst>`_: the whole sign-off of route-09 from a clean clone, SIGNOFF OPEN
  with the outline goal only, setup +0.357 ns; the gate-enable slack and the strict antenna deck.
- `drc-04 <drc-04.rst>`_: the kit's density rules on release 1.2's final layout, the per-layer
  figures and failing windows that the chip's fill must raise.
- `route-10 <route-10.rst>`_: port hold under the hand-off constraints, repaired in the routed ECO
  stages against the hand-off budgets at fast (+0.003 to +0.064 ns on the response outputs).
- `drc-05 <drc-05.rst>`_: the kit's extra DRC rules and the strict antenna deck on the released
  layout of release 1.2, both without a marker.
- `mutants-01 <mutants-01.rst>`_: the four surviving mutants of the SRAM wrappers, the search for a
  test, and their proofs of equivalence in the units that read the wrappers.
- `release-1.2 <release-1.2.rst>`_: ``make signoff`` from a clean clone (signoff-10), the recorded
  figures and the release run of release 1.2, SIGNOFF PASS at the release bars, with the hand-off
  views of the same build.
- `bench-06 <bench-06.rst>`_: the unit cases of the three faults mended after release 1.2, on the
  RTL and on copies with each fault put back.
- `route-11 <route-11.rst>`_: the layout of the mended RTL, and the pins fixed to release 1.2's pin
  table after the first run moved them.
- `signoff-11 <signoff-11.rst>`_: the whole sign-off of route-11, SIGNOFF PASS, with the hand-off
  figures of the same build.
- `drc-06 <drc-06.rst>`_: the kit's extra DRC rules and its density rules on release 1.3's
  layout: no marker, and the minimum densities of drc-04 within 0.25 points.
- `release-1.3 <release-1.3.rst>`_: ``make signoff`` from a clean clone of the release commit
  (signoff-12) and the release run of release 1.3, SIGNOFF PASS at the release bars, with the
  hand-off views, the mutant proofs and the strict antenna deck on the same layout.

RTL freeze
----------

The RTL was frozen at commit 9175558, the RTL of route-06 and of the whole sign-off signoff-04.
The RTL of route-07 and signoff-05 is that of 5a36aec, after the changes listed at the end.
Coverage runs in CI from the freeze on. A later RTL change needs a reason from a report, a review
or a failing test, recorded here.

Changes since the first freeze at 0df2aa4 (the RTL of route-04 and signoff-03):

- 9175558, ``dsrx_reorder``: a room guard on the ordered descriptor queue. Reason: a new case of
  the reorder unit bench (two long releases back to back, headers every 6 cycles, one hand-over
  in 4 or 5 cycles) overflowed the queue and lost hand-overs on the frozen RTL.

Changes after the freeze at 9175558:

- ``dsrx``: ``NUM_CHANNELS`` from 32 to 24. Reason: the sizing rule of the architecture (the
  value within 24 to 32 nearest 32,000 cells), applied after the trial synthesis. The units were
  built and unit-tested at 24 to 32 from the start.
- ``dsrx_bufmgr`` and ``dsrx_reorder``: the per-channel quota, held-cell count, timeout setting
  and drop and loss counters are built only for the channels that exist. Reason: a reading of the
  units at 24 channels (with the unit benches moved to 24) found that these arrays still held 32
  entries, so 496 registers of channel numbers 22 to 29 stayed in the netlist although nothing can
  write or read them. Synthesis keeps every register, so the RTL must leave them out. The change
  takes 2,612 cells off (74,817 to 72,205). One mutant of the 24-channel draw (32, a stuck bit in
  the loss counter of channel number 29) sat in that dead state and could not be caught at the
  ports; with the state gone it is no longer drawn there.

Changes for release 1.2:

- de49d9c and e314bfe, ``dsrx_config``, ``dsrx_reorder``, ``dsrx_payload_fifo`` and the new
  ``dsrx_gated_register``: clock gates in place of load multiplexers. Reason: the area plan of
  release 1.2, with the gate level budgeted on trial layouts first (gate-trial-01).

Changes after release 1.2, each from a failing unit case (bench-06):

- a1cb646, ``dsrx_parser``: a frame that ends right after its sequence number is passed on as a
  truncated packet with an empty payload, not dropped as malformed.
- a1cb646, ``dsrx_queue_engine`` and ``dsrx_queue``: a channel still purging a packet discarded by
  a domain reset does not reach its level, and the SC-QAM levels are cleared during the reset.
- 0dfa2a4, ``dsrx_queue``: the intake frees a packet as discarded only when it was released to
  the queue while its domain was reset.
