signoff-11: the whole sign-off of the mended RTL
================================================

``make signoff SIGNOFF_FLAGS=--record`` in the main build folder at commit 0dfa2a4, eight jobs,
after ``make backend`` had built route-11's final layout (final DEF md5 7a812ee0). It ran our own
checks of the final netlist and then the sign-off command, 19 minutes in all. ``make handoff``,
``make test-handoff`` and ``make equivalence NETLIST=build/flow/6_final.v`` followed on the same
build::

    PASS  slack        42 of 42 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 217 s
    PASS  lvs          14 of 14 items passed, 561 s
    PASS  power        3 of 3 items passed, 586 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  gatesim      24 of 24 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 913 s
            note: not a full proof: 6 of 44704 compare points rest on 20000 random cycles (u_bufmgr.room_ok, u_reorder.c5_lost[1], u_reorder.c5_lost[2] and 3 more)
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every one of our own checks passed, each with its failing case. The run wrote its figures to
``runs/signoff.csv``. The first layout of this work (commit a1cb646, before the pins were fixed
and the intake mended) had also passed, with +0.428 ns of setup and +0.073 ns of hold.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-1.2)
     - signoff-11
   * - setup / hold slack, both modes, three corners
     - +0.357 / +0.065 ns
     - +0.440 / +0.075 ns
   * - cells synthesized; placed without fill and decap; registers
     - 60,512; 78,728; 13,997
     - 60,547; 79,212; 13,999
   * - cell area
     - 1.4783 mm2
     - 1.4884 mm2
   * - power, workload run, typical corner
     - 65.13 mW
     - 65.72 mW
   * - static IR drop, VDD / VSS
     - 0.143% / 0.080%
     - 0.137% / 0.109%
   * - line / branch coverage
     - 99.07% / 97.66%
     - 99.07% / 97.66%
   * - mutants caught
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - rtl check points on random cycles
     - 5 of 44,698
     - 6 of 44,704

The mutant check now proves mutant 9 (session SRAM ``read_data[15]`` stuck at 0) equivalent by
itself, and mutants 12, 20 and 21 survive as before. The six compare points on random cycles are
``u_bufmgr.room_ok``, ``u_reorder.c5_lost[1]`` and ``[2]``,
``u_scq_release.accumulator[21][10]`` and ``u_scq_release.pending[0]`` and ``[10]``. The tool
layer's proof of the final netlist against the RTL, through its synthesis, passed in 2 s with
scan held off.

From the hand-off views of the same build (one session a mode and corner, sign-off extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion delay, ``clk_core`` / ``clk_d2`` / ``clk_d4``
     - 2.869 / 2.899 / 2.912 ns
     - 1.266 / 1.098 / 1.128 ns
   * - skew in each domain
     - 0.269 / 0.030 / 0.039 ns
     - 0.175 / 0.023 / 0.044 ns
   * - coincident-edge skew, ``clk_d2`` / ``clk_d4`` against ``clk_core``
     - 0.300 / 0.313 ns
     - 0.192 / 0.182 ns
   * - coincident-edge skew in the timed phase simulation
     - 0.280 / 0.295 ns
     - 0.177 / 0.167 ns (divided clocks early)
   * - worst port hold under the hand-off constraints, ``func`` / ``shift``
     - +0.279 / +0.328 ns
     - +0.051 (``rsp_tlast``) / +0.059 ns (``s_axis_tvalid``)

The timed phase simulation reported 13 timing-check violations at slow, all within two core
cycles of a reset assertion, and none at fast.

Not run
-------

The kit's extra DRC rules, its density rules, the strict antenna deck and the sparse IR feed were
not run on this layout.
