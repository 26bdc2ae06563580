signoff-06: whole sign-off against the limits with the outline goal
===================================================================

The locked limits gained a goal on ``die_area_um2``, the bounding box of the L, between 6,300,000
and 6,340,000 um2, and the floorplan took the outline of route-07 as fixed (commit bfde580). We ran
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 839d024 with an
empty build folder. It rebuilt synthesis and the whole back end, passed our own checks (the IR feed
points against the final DEF, scan shift through all eight chains and the four-state reset check,
each with its failing case seen failing), and ran the sign-off command with the lock compared. The
run took 61 minutes in all, on a machine that also ran the kit's extra DRC rules, and ended::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The floorplan printed the derivation from 53% beside the fixed outline, and the two agree::

    FLOORPLAN derived die 2648.16 x 2392.74 um, notch corner (1588.80, 1315.44), L core 5089544 um2
    FLOORPLAN fixed die 2648.16 x 2392.74 um, notch corner (1588.80, 1315.44), L core 5089544 um2, utilization 53.0%

Excerpts of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  power        3 of 3 items passed, 1208 s
    PASS  electrical   19 of 19 items passed, 1380 s
    PASS  slack        42 of 42 items passed, 1394 s
    PASS  lvs          14 of 14 items passed, 2302 s
    PASS  gatesim      24 of 24 items passed, 2771 s
    PASS  drc          3 of 3 items passed, 2878 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 2915 s
    PASS  mutants      2 of 2 items passed, 3183 s
    PASS  rtl          7 of 7 items passed, 3344 s
            note: not a full proof: 113 of 50130 compare points rest on 20000 random cycles (u_reorder.c5_lost[1], u_reorder.c5_lost[2], u_config.reply_word[0][16] and 110 more)
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals are the ingress throughput (7.862 Gb/s, at least 7.86) and both bounds of the outline
(6.3364e+06 um2, at least 6.3e+06 and at most 6.34e+06). The figures that ``--record`` wrote are
those of ``runs/signoff.csv`` as committed, value for value, since the layout is the same as in
signoff-05: setup +0.319 ns, hold +0.055 ns, 92.42 mW at the workload, die 6,336,358 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06
     - signoff-05
     - limit
   * - setup / hold slack, worst of both modes and all corners
     - +0.319 / +0.055 ns
     - +0.319 / +0.055 ns
     - 0
   * - die (bounding box of the L)
     - 6,336,358 um2
     - 6,336,358 um2
     - 6,300,000 to 6,340,000
   * - static IR drop, VDD / VSS
     - 0.078% / 0.108%
     - 0.078% / 0.108%
     - 2.5%
   * - power, workload run, typical corner
     - 92.42 mW
     - 92.4 mW
     -
   * - coverage, lines / branches
     - 99.06% / 97.24%
     - 99.1% / 97.2%
     - 90%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 85% / 70%

The rtl check rests 113 of 50,130 compare points on 20,000 random cycles, where signoff-05 rested 2
of 49,942 (``u_reorder.c5_lost[1:2]``) on them. The netlist is the same (72,195 cells), and the new
points are mostly in ``u_config.reply_word``. We have not found why the proof settled fewer points
in this run, which shared the machine with a DRC run. The check passes either way, and the README
lists the points that are not proved.

Not run: the kit's extra DRC rules and the density rules, which the whole sign-off leaves out at
this size (``runs/drc-01.rst`` and the drc-02 record). The bench, the hand-off views and the timed
simulation changed after commit 839d024; the release run covers them.
