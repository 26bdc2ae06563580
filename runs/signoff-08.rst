signoff-08: the whole sign-off of release 1.2
==============================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ce29fea, eight jobs. It built the
layout of route-08 and ran our own checks and the sign-off command::

    PASS  clocks       16 of 16 items passed, 471 s
    PASS  slack        42 of 42 items passed, 240 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  lvs          14 of 14 items passed, 1572 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  gatesim      24 of 24 items passed, 1805 s
    PASS  mutants      2 of 2 items passed, 2051 s
    SIGNOFF OPEN dsrx (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The only item open is the outline goal (``die_area_um2/min``, 5,938,181 um2 against release 1.0's
window), listed in ``signoff/pending``. The figures written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-07)
     - release 1.2 (signoff-08)
   * - cells at synthesis
     - 72,846
     - 60,512
   * - cell area, final
     - 1.67461 mm2
     - 1.4773 mm2
   * - die, bounding box
     - 6.336358 mm2
     - 5.938181 mm2
   * - setup / hold slack
     - +0.193 / +0.055 ns
     - +0.196 / +0.059 ns
   * - power at the workload, typical
     - 92.91 mW
     - 64.92 mW
   * - ingress throughput
     - 7.862 Gb/s
     - 7.862 Gb/s
   * - static IR drop, VDD / VSS
     - 0.078% / 0.109%
     - 0.13% / 0.07%

Our own checks on the final netlist passed: scan shift through every chain, the four-state reset
check (gate enables included), the clock reports on the hand-off extraction, the timed phase
simulation at both corners (worst leaf 0.166 / 0.271 ns from a core edge at slow, 0.073 / 0.092
ns at fast), the IR feed points, the ring read slack (``rate`` +3.418 ns, ``underflows`` +3.348
ns into ``reply_data`` at slow) and the failing cases of each.

The mutant check caught 26 of 30 and 20 of 20 in this draw. Its survivors are 9, 12, 20 and 21, all in the SRAM
wrappers. The decision FIFO's storage mutant of synth-03 is not drawn on this RTL.

Not run: the kit's extra DRC rules and density rules (left out of the whole sign-off at this
size), and the ``--release`` run, which follows in a later release.
