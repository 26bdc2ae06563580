release-1.0: the release run
============================

Release 1.0 was run from a fresh clone of commit 21c5b38 with an empty build folder, in three
steps one after another, on 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 passed; our own checks passed
     - 46 min
   * - ``make handoff``
     - HANDOFF PASS, 11 views, every check passing
     - 3 min
   * - ``signoff run signoff/dsrx.toml --release -j 8 --out build/signoff/release``
     - SIGNOFF PASS, 30 passed, record 17 of 17
     - 41 min

``make signoff`` rebuilt synthesis and the whole back end (the layout of route-07, with the fixed
outline), checked the committed IR feed points against the final DEF, and ran our own checks on
the final netlist, each with its failing case seen failing: scan shift through all eight chains,
the four-state reset check, and the timed simulation of the divided clocks at both corners on the
hand-off SPEF. It then ran the whole sign-off command with ``--record``, which wrote
``runs/signoff.csv`` with the same 15 figures as committed. The release run compared them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 568 s
    PASS  slack        42 of 42 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 1102 s
    PASS  power        3 of 3 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  lvs          14 of 14 items passed, 2202 s
    PASS  rtl          7 of 7 items passed, 2252 s
            note: not a full proof: 2 of 49942 compare points rest on 20000 random cycles (u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 2433 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report lists nothing as not run, and the pending list is empty. Lines from our own checks and
the hand-off::

    SCAN SHIFT PASS
    test-scan-shift: the broken chain 3 failed as expected
    RESET X PASS
    test-reset-x: rsp_tvalid was reported X as expected
    phase-timed slow: PASS
    phase-timed fast: PASS
    test-phase-timed: the late leaf, the tight limit, the late restart and the lost cell failed as expected
    SPEF RATIO PASS (capacitance 0.7857 of the first, resistance equal)
    LEF CHECK PASS
    HANDOFF PASS: 11 views in build/handoff

Figures of the release run, each equal to the README's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst of both modes and all corners
     - +0.319 / +0.055 ns
   * - ingress throughput, workload run
     - 7.862 Gb/s
   * - die, bounding box of the L
     - 6,336,358 um2 (goal 6,300,000 to 6,340,000)
   * - static IR drop, VDD / VSS
     - 0.078% / 0.108%
   * - power, workload run, typical corner
     - 92.42 mW
   * - coverage, lines / branches
     - 99.06% / 97.24%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
   * - cells after synthesis
     - 72,195
   * - clock insertion, clk_core, slow / fast (hand-off SPEF)
     - 2.603 / 1.181 ns
   * - coincident-edge skew to clk_d2 / clk_d4, slow (hand-off SPEF)
     - 0.089 / 0.150 ns
   * - timed simulation, worst divided edge against the core edge, slow / fast
     - 0.114 / 0.089 ns

The coincident-edge skew report in ``runs/clock-skew.rst`` is taken from this run. The LEF read-back
gave the size 2,648.16 x 2,392.74 um, one OVERLAP outline with the six corners of the die, no
obstruction on any of six layers reaching into the notch, 285 signal pins against 285 netlist
ports, and a way 0.21 um clear on each side to all 78 notch pins.

Not run at the release: the kit's extra DRC rules and the density rules, which the sign-off
command leaves out of a release of over 10,000 cells (see drc-01 and drc-02). Between 21c5b38 and
the release commit only documents and run records changed.
