release-1.2: the release run
============================

Release 1.2 was built from a fresh clone of commit 8e917d2 with an empty build folder, in four
steps. No two sign-off runs overlapped. The clone was moved beside the project's other checkouts
after the first step, so that the release run could compare the locked limits.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (run signoff-10)
     - SIGNOFF PASS, 29 passed; every project check passed (scan shift, reset X, timed phase at both
       corners, clock reports, ring read and gate-enable slack, IR feed points, decap count, and
       the failing case of each)
     - 38 min
   * - ``signoff run signoff/dsrx.toml --record --only bench,size,placement,routing,power,slack,exceptions``
     - 7 passed, 14 figures written to ``runs/signoff.csv``; committed as the release commit
       d2e231e ("Release 1.2"), which differs from 8e917d2 in that file alone
     - 17 min
   * - ``signoff run signoff/dsrx.toml --release -j 8`` on d2e231e
     - SIGNOFF PASS, 30 passed, record 17 of 17
     - 33 min
   * - ``make handoff`` and ``make test-handoff``
     - HANDOFF PASS, 12 views; every bad case of the hand-off checks failed as expected
     - 4 min

The release run refuses ``--record``, so the figures were recorded in a run of their own on the
same build; ``timed_endpoints`` (75,671) kept its earlier value, which the release run matched.
The release run's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  lvs          14 of 14 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1264 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1694 s
            note: not a full proof: 5 of 44698 compare points rest on 20000 random cycles (u_bufmgr.room_ok, u_reorder.c5_lost[1], u_reorder.c5_lost[2] and 2 more)
    PASS  gatesim      24 of 24 items passed, 1710 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report lists nothing as not run, and ``signoff/pending`` is gone. The final DEF of the clone
is byte for byte that of route-10 in the main build (md5 93bf3422), and so are its synthesized and
final netlists.

The rtl check rests 5 of its 44,698 compare points on random cycles: ``u_bufmgr.room_ok``,
``u_reorder.c5_lost[1]`` and ``[2]``, ``u_scq_release.accumulator[21][10]`` and
``u_scq_release.pending[0]``. The tool layer's equivalence proofs (``make equivalence
NETLIST=build/flow/6_final.v``, in the main build on the same netlists) proved the synthesized
netlist equal to the RTL and the final netlist equal to the synthesized one, in 17 s, which covers
those points. They hold ``scan_en`` and ``scan_mode`` at 0, take an unknown value of the RTL as
any value and do not look for glitches on clocks and resets (Tool layer notes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst of both modes and all corners
     - +0.357 / +0.065 ns
   * - die, bounding box of the L
     - 5,938,181 um2 (goal 5,900,000 to 5,950,000), 2,562.72 x 2,317.14 um
   * - ingress throughput, workload run
     - 7.862 Gb/s
   * - power, workload run, typical corner
     - 65.13 mW
   * - static IR drop, VDD / VSS
     - 0.143% / 0.080%
   * - cells: synthesized, placed without fill and decap; registers; cell area
     - 60,512; 78,728; 13,997; 1.4783 mm2
   * - line / branch coverage; mutants caught
     - 99.07% / 97.66%; 26 of 30 and 20 of 20

From the hand-off views of the same build (``make handoff``, sign-off extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion delay, ``clk_core`` / ``clk_d2`` / ``clk_d4``
     - 2.627 / 2.560 / 2.461 ns
     - 1.118 / 1.064 / 1.025 ns
   * - skew in each domain
     - 0.286 / 0.019 / 0.048 ns
     - 0.152 / 0.017 / 0.049 ns
   * - coincident-edge skew, ``clk_d2`` / ``clk_d4`` against ``clk_core``
     - 0.220 / 0.214 ns
     - 0.098 / 0.142 ns
   * - coincident-edge skew in the timed phase simulation (``make phase-timed``)
     - 0.229 / 0.209 ns
     - 0.088 / 0.134 ns
   * - worst port hold under the hand-off constraints, ``func`` / ``shift``
     - +0.303 / +0.305 ns
     - +0.064 / +0.059 ns

The timed phase simulation reported 12 timing-check violations at slow, all within two core
cycles of a reset assertion, as in phase-timed-01, and none at fast.

Not run for this release
------------------------

The kit's density rules ran on the same layout in drc-04 and fail their minimums, as the block
draws no fill. The kit's extra DRC rules and the strict antenna deck ran on it after the release
run, both without a marker (drc-05). The sparse IR feed was not run.
