signoff-05: whole sign-off of route-07
======================================

route-07 is the 24-channel layout of commit 2b575a6 (RTL of 5a36aec), built by ``make backend``
in a separate work tree. We ran our own checks on its final netlist (scan shift through all eight
chains, four-state reset, each with its failing case, and the check of the IR feed points against
the final DEF), then the whole sign-off command (``signoff run signoff/dsrx.toml -j 12
--record``). It took 44 minutes and ended::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on the same layout was stopped after its IR check failed: the committed feed
points were still those of route-06, and one lay on no VSS wire of the smaller die. Every other
check that had finished by then passed. The points were rewritten from route-07's DEF, and
``make signoff`` now checks them first (``runs/route-07.rst``).

Excerpts of its report::

    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 440 s
    PASS  electrical   19 of 19 items passed, 654 s
    PASS  slack        42 of 42 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  power        3 of 3 items passed, 1067 s
    PASS  routing      6 of 6 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  rtl          7 of 7 items passed, 1897 s
            note: not a full proof: 2 of 49942 compare points rest on 20000 random cycles (u_reorder.c5_lost[1], u_reorder.c5_lost[2])
    PASS  lvs          14 of 14 items passed, 2457 s
    PASS  drc          3 of 3 items passed, 2644 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - route-07 (24 channels)
     - route-06 (32 channels, signoff-04)
     - limit
   * - setup slack, worst of both modes and all corners
     - +0.319 ns
     - +0.218 ns
     - 0
   * - hold slack, worst of both modes and all corners
     - +0.055 ns (shift, fast)
     - +0.074 ns
     - 0
   * - ingress throughput (workload run)
     - 7.862 Gb/s
     - 7.862 Gb/s
     - at least 7.86
   * - static IR drop, VDD / VSS
     - 0.078% (0.93 mV) / 0.108% (1.30 mV)
     - 0.097% / 0.070%
     - 2.5%
   * - power, workload run, typical corner
     - 92.4 mW (internal 71.9, switching 20.5, clock 21.0, leakage 0.02)
     - 98.2 mW
     -
   * - coverage, lines / branches
     - 99.1% / 97.2%
     - 98.9% / 97.2%
     - 90%
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - 85% / 70%
   * - cells after synthesis
     - 72,195
     - 77,377
     -
   * - die / cell area
     - 6.34 mm2 / 1.66 mm2
     - 6.58 mm2 / 1.76 mm2
     -

The worst setup path is again an SRAM read into its output register (``u_bufmgr.u_bank2``,
``A_DOUT[45]`` to ``read_data[45]``), the macro's access time. The worst hold is in shift mode at
the fast corner, from the ``rsp_tready`` port to ``u_config.reply_count[0]``. The four surviving
mutants (9, 11, 18, 19) are the SRAM-wrapper ones of ``runs/signoff-03.rst``. IR drop is judged
with the supply entering at the crossings of the assumed chip TopMetal2 mesh of the integration
notes (462 VDD and 427 VSS points). Power is that of the RTL workload's activity on the final
netlist without cell delays, so glitch power is left out. The figures are in
``runs/signoff.csv``, which this run wrote with ``--record``.

Repeat from a clean clone
-------------------------

On a newly set up machine, ``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit
a15c576 (the RTL, constraints and flow of route-07; only docs, reports and the cell-count script
changed since), with an empty HOME and an empty build folder. It rebuilt synthesis and the whole
back end, passed our own checks (IR feed points against the final DEF; scan shift and reset X,
each with its failing case seen failing), and the sign-off command, with the lock compared, then
ended, in 28 minutes in all::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``, written by the run above,
and all 17 matched: the layout and its figures come back from the committed files alone.

After the queue-guard case joined the admission run (``runs/bench-03.rst``), ``make signoff`` ran
again in the same clone, brought to commit 159f526. The layout was not rebuilt, since no input of
the flow had changed, and the run ended in 30 minutes with the same verdict::

    PASS  bench        16 of 16 items passed, 28 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

