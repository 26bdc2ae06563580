signoff-03: whole sign-off of route-04
======================================

route-04 is the layout of commit 0c24335 (RTL of 0df2aa4, with the two fixes of bench-02),
built by ``make backend`` from synthesis to GDS in 6 minutes 18 s on 6 threads. We ran the whole
sign-off command on it (``signoff run signoff/dsrx.toml -D layout=build/snap4 -D
netlist=build/snap4/synth.v -j 7 --record``, snapshot ``build/snap4`` holding route-04's final DEF,
GDS, netlist and synthesized netlist). It took 60 minutes and ended::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of its report::

    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 405 s
    PASS  electrical   19 of 19 items passed, 674 s
    PASS  slack        42 of 42 items passed, 691 s
    PASS  routing      6 of 6 items passed, 1712 s
    PASS  power        3 of 3 items passed, 1885 s
    PASS  gatesim      24 of 24 items passed, 2815 s
    PASS  lvs          14 of 14 items passed, 3121 s
    PASS  drc          3 of 3 items passed, 3131 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3244 s
    PASS  ir           2 of 2 items passed, 3262 s
    PASS  rtl          7 of 7 items passed, 3583 s
            note: not a full proof: 113 of 52970 compare points rest on 20000 random cycles
    PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst of both modes and all corners
     - +0.295 ns
     - 0
   * - hold slack, worst of both modes and all corners
     - +0.068 ns
     - 0
   * - ingress throughput (workload run)
     - 7.862 Gb/s
     - at least 7.86
   * - static IR drop, VDD / VSS
     - 0.111% (1.33 mV) / 0.101% (1.22 mV)
     - 2.5%
   * - power, workload run, typical corner
     - 98.6 mW (internal 77.0, switching 21.5, clock 22.3, leakage 0.02)
     -
   * - coverage, lines / branches
     - 98.7% / 96.6%
     - 90%
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 85% / 70%
   * - cells after synthesis
     - 77,221
     -
   * - die / cell area
     - 6.56 mm2 / 1.76 mm2
     -

The IR drop is judged with the supply entering at the crossings of the assumed chip TopMetal2
mesh of the integration notes (462 VDD and 478 VSS points), not at every strap. Power is that
of the RTL workload's activity on the final netlist without cell delays, so glitch power is left
out. The figures are in ``runs/signoff.csv``, written by this run's ``--record``.

Survivors of the mutant check
-----------------------------

The bars were met, and eight mutants survived:

- 9: bit 15 of the session table word stuck at 0 after the read register.
- 11, 18, 19: the read register of a bank, of the channel-state SRAM and of the descriptor SRAM
  also loads after a write.
- 91: ``rsp_tvalid`` loses its reset.
- 95: the way-1 valid bit of the lookup pipeline inverted.
- 100: a write to any register of a channel also writes its ``QUOTA``.
- 101: the purge arm of the OFDM queue engine never taken.

After this run the bench gained a case for each of 91, 95, 100 and 101 (commit 4439c80: runs
``reset_core``, ``config``, ``parser`` and ``reset_d2``). Each case fails on its mutant, applied
by hand to a copy of the RTL, and passes on the RTL. A run of the bench and mutant checks on that
bench (``--only lock,design,bench,mutants``, 12 minutes) then read 26 of 30 and 20 of 20 caught,
with 9, 11, 18 and 19 left. We found no port-level test for those four:

- 11, 18, 19: the kit's memory model changes its output only at a read, and the wrapper copies it
  into its read register the cycle after. A later load, after a write or idle, copies the same
  value again. The register differs only before the first read after power-up, which nothing
  uses. A copy of the correct register beside the mutated one differed in no cycle of the twelve
  runs.
- 9: the mutant clears bit 15 in the cycles after the register was loaded. Every use of the
  session word comes in the cycle right after its load, except for configuration frames, whose
  result ignores the table. A probe saw no difference at any use over the twelve runs.

These four stay listed as weaknesses of the bench.

Not run by the command, and run by our own scripts on route-04: the scan shift through every
chain and the four-state reset check on the final netlist, the clock report at both corners
(``runs/clock-skew.rst``) and the floorplan check.
