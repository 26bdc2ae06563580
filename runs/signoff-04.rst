signoff-04: whole sign-off of route-06
======================================

route-06 is the layout of commit 250ebb5 (RTL frozen at 9175558), with the two ECO stages of
``runs/route-05.rst``. We ran the whole sign-off command on a snapshot of it (``signoff run
signoff/dsrx.toml -D layout=build/snap6 -D netlist=build/snap6/synth.v -j 10 --record``). It took
42 minutes and ended::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of its report::

    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  electrical   19 of 19 items passed, 575 s
    PASS  slack        42 of 42 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  power        3 of 3 items passed, 1126 s
    PASS  routing      6 of 6 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 1954 s
    PASS  rtl          7 of 7 items passed, 2139 s
            note: not a full proof: 2 of 52798 compare points rest on 20000 random cycles (u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  lvs          14 of 14 items passed, 2421 s
    PASS  drc          3 of 3 items passed, 2493 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - route-06
     - route-04 (signoff-03)
     - limit
   * - setup slack, worst of both modes and all corners
     - +0.218 ns
     - +0.295 ns
     - 0
   * - hold slack, worst of both modes and all corners
     - +0.074 ns
     - +0.068 ns
     - 0
   * - ingress throughput (workload run)
     - 7.862 Gb/s
     - 7.862 Gb/s
     - at least 7.86
   * - static IR drop, VDD / VSS
     - 0.097% (1.16 mV) / 0.070% (0.84 mV)
     - 0.111% / 0.101%
     - 2.5%
   * - power, workload run, typical corner
     - 98.2 mW (internal 76.8, switching 21.4, clock 22.0, leakage 0.02)
     - 98.6 mW
     -
   * - coverage, lines / branches
     - 98.9% / 97.2%
     - 98.7% / 96.6%
     - 90%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 16 of 20
     - 85% / 70%
   * - cells after synthesis
     - 77,377
     - 77,221
     -
   * - die / cell area
     - 6.58 mm2 / 1.76 mm2
     - 6.56 mm2 / 1.76 mm2
     -

The worst setup path is the read of bank 0 into its output register (``u_bufmgr.u_bank0``,
``A_DOUT[15]`` to ``read_data[15]``), the SRAM's access time. IR drop is judged with the supply
entering at the crossings of the assumed chip TopMetal2 mesh of the integration notes (462 VDD
and 478 VSS points). Power is that of the RTL workload's activity on the final netlist without
cell delays, so glitch power is left out. The figures are in ``runs/signoff.csv``, which this run
wrote with ``--record``.

The surviving mutants are 9, 11, 18 and 19, for which no port-level test was found
(``runs/signoff-03.rst``).

Run by our own scripts on route-06, not by the command: the scan shift through every chain and
the four-state reset check on the final netlist (``make scan-shift reset-x`` with their failing
cases), the clock report at both corners (``runs/clock-skew.rst``) and the floorplan check
(``make check-floorplan``, utilization 55.0%). All passed.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 83607a6 rebuilt the design from the RTL
(the synthesized netlist and the final DEF are byte for byte those of route-06), ran the clock
report, the scan shift and reset-X checks with their failing cases, and then the whole sign-off.
It ended ``SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the
record check comparing its figures with ``runs/signoff.csv`` (17 of 17 items). The whole target
took 50 minutes.
