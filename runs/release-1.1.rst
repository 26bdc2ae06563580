release-1.1: the release run
============================

Release 1.1 was run from a fresh clone of commit 0c7b7b1 with an empty build folder, on 8
threads, in three steps. The first two overlapped only in the hand-off, which reuses the parasitics
and clock reports that ``make signoff`` had made, and no two sign-off runs overlapped.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run signoff-07)
     - release 1.1: SIGNOFF PASS, 30 passed; release 1.0: SIGNOFF PASS, 29 passed; our own checks
       of both final netlists passed
     - 109 min
   * - ``signoff run signoff/dsrx_eco.toml --release -j 8``
     - SIGNOFF PASS, 31 passed, record 17 of 17
     - 38 min
   * - ``make handoff``
     - HANDOFF PASS, 11 views of release 1.1, every check passing
     - 3 min

``make signoff`` built release 1.0 from its frozen RTL and the ECO on its final database, and
wrote the rows of release 1.1 (``dsrx-eco``) into ``runs/signoff.csv``; those of release 1.0 came
out unchanged. The release run compared them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  slack        42 of 42 items passed, 508 s
    PASS  frozen       9 of 9 items passed, 643 s
    PASS  coverage     3 of 3 items passed, 643 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  gatesim      24 of 24 items passed, 1694 s
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  rtl          7 of 7 items passed, 2064 s
            note: not a full proof: 3 of 50125 compare points rest on 20000 random cycles (u_bufmgr.room_ok, u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  lvs          14 of 14 items passed, 2243 s
    PASS  drc          3 of 3 items passed, 2247 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx-eco: 31 passed; not applicable: rebuilt, levels, faults

The report lists nothing as not run, and the pending list is empty. Lines of the hand-off::

    SPEF RATIO PASS (capacitance 0.7857 of the first, resistance equal)
    LEF CHECK PASS
    PASS notch pins open to the notch on their layer, 0.21 um clear on each side: 78 of 78
    LIBERTY CHECK build/handoff/dsrx_func_slow.lib PASS
    HANDOFF PASS: 11 views in build/handoff

Figures of the release run, each equal to the README's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst of both modes and all corners
     - +0.193 / +0.055 ns
   * - ECO goals: cells added, cells moved, nets rerouted
     - 2,074 (at most 2,200), 0 (at most 0), 3,930 (at most 4,450)
   * - ingress throughput, workload run
     - 7.862 Gb/s
   * - die, bounding box of the L
     - 6,336,358 um2 (goal 6,300,000 to 6,340,000)
   * - static IR drop, VDD / VSS
     - 0.078% / 0.109%
   * - power, workload run, typical corner
     - 92.91 mW
   * - cells of the patched synthesis, registers
     - 72,846, 15,806

Between 0c7b7b1 and the release commit the changes are documents, run records, the tool layer's
README, the recorded ``runs/signoff.csv``, and two make targets of the ECO's equivalence proofs
(``eco-equivalence-rtl``, and both it and ``eco-equivalence`` in ``make signoff``), which build
nothing else. Those proofs ran in the main work tree on netlists byte for byte equal to the
clone's: the patched synthesis equal to the patched RTL, and the final netlist equal to the
patched synthesis (run signoff-07). They cover ``u_bufmgr.room_ok``, which the rtl check left to
random cycles.

Not run for this release: the kit's extra DRC rules and density rules, the strict antenna deck and
the sparse IR feed on the ECO layout. These stay open in the README.
