signoff-07: both releases from a clean clone
============================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0c7b7b1 with an empty
build folder. It synthesized the release RTL and the patched copy, found the changed registers,
rebuilt release 1.0 from the floorplan to GDS, built the ECO on its final database, and then
signed off release 1.1 and release 1.0 in turn, each with its own configuration and each after
our own checks of its final netlist. The clone started at 02:50 and ended at 04:40.

Release 1.1
-----------

The ECO layout of the clone came out as in eco-01: 2,074 cells added, 604 removed, none resized or
moved. Our own checks on its final netlist all passed: the IR feed points against the final DEF,
scan shift through all eight chains (the five ``clk_core`` chains now 2,477 or 2,478 long) with
the broken-chain case failing, the four-state reset check with its failing case, the clock reports
on the hand-off SPEF at both corners, and the timed phase simulation at both corners (every
divided edge within 0.267 ns at slow and 0.127 ns at fast of a core edge, limit 0.6 ns) with its
four failing cases. The sign-off command then ended::

    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 489 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  slack        42 of 42 items passed, 650 s
    PASS  frozen       9 of 9 items passed, 874 s
            note: placement: frozen.except allows 604 changes
            note: clock_tree: frozen.except allows 70 changes
    PASS  ir           2 of 2 items passed, 2019 s
    PASS  mutants      2 of 2 items passed, 2266 s
    PASS  rtl          7 of 7 items passed, 2390 s
            note: not a full proof: 3 of 50125 compare points rest on 20000 random cycles (u_bufmgr.room_ok, u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  lvs          14 of 14 items passed, 2918 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsrx-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals read ``cells_added`` 2,074 (at most 2,200), ``cells_moved`` 0 (at most 0) and
``nets_rerouted`` 3,930 (at most 4,450), beside the throughput of 7.862 Gb/s and the die area of
6,336,358 um2.

The rtl check left ``u_bufmgr.room_ok``, the one register whose logic the ECO changed, to random
cycles. Two equivalence proofs of the tool layer cover it. They were added to ``make signoff``
after 0c7b7b1, and ran in the main work tree on netlists byte for byte equal to the clone's (final
DEF and netlist compared): ``make eco-equivalence-rtl`` proved the patched synthesis equal to the
patched RTL in 26 s, ``make eco-equivalence`` the final netlist equal to the patched synthesis in
4 s, and ``make test-eco-equivalence`` saw the second refuse a copy with one gate of the copied
cones changed.

Release 1.0
-----------

The release 1.0 database of the clone is byte for byte that of the main work tree (final DEF
compared), so the release rebuilds from its frozen RTL and scripts. Our own checks on its final
netlist passed as at the release: IR feed points, scan shift through all eight chains with the
broken-chain case, the reset check with its failing case, the clock reports on the hand-off SPEF
of release 1.0 (``build/handoff_1.0``), and the timed phase simulation (0.114 ns at slow, 0.089 ns
at fast) with its four failing cases. The sign-off command then ended::

    PASS  slack        42 of 42 items passed, 554 s
    PASS  ir           2 of 2 items passed, 1830 s
    PASS  lvs          14 of 14 items passed, 1886 s
    PASS  mutants      2 of 2 items passed, 2000 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  rtl          7 of 7 items passed, 2165 s
            note: not a full proof: 2 of 49942 compare points rest on 20000 random cycles (u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its rows of ``runs/signoff.csv`` came out unchanged, and release 1.1 added its own rows under
``dsrx-eco``. The whole ``make signoff`` took 109 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst of both modes and three corners
     - +0.319 ns
     - +0.193 ns
   * - hold slack
     - +0.055 ns
     - +0.055 ns
   * - cells of the synthesized netlist, registers
     - 72,195, 15,745
     - 72,846, 15,806
   * - power at the workload
     - 92.42 mW
     - 92.91 mW
   * - static IR drop, VDD / VSS
     - 0.078% / 0.108%
     - 0.078% / 0.109%
   * - line and branch coverage
     - 99.06% / 97.24%
     - 99.15% / 97.74%
   * - ingress throughput
     - 7.862 Gb/s
     - 7.862 Gb/s

Not run here: the kit's extra DRC rules and density rules, the strict antenna deck and the sparse
IR feed, on either layout; the hand-off views of release 1.1 were made by ``make handoff`` in the
main work tree from the same ECO layout (every check passing, and ``make test-handoff`` seeing
each check fail on its bad input).
