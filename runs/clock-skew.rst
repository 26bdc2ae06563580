Coincident-edge skew report
===========================

Made by ``make handoff`` (``scripts/clock_report.tcl``, one corner per session) in the release run:
a clean clone of commit 21c5b38, the 24-channel layout of route-07 rebuilt by make with the fixed
outline. The wires are those of the hand-off SPEF of each corner, extracted as sign-off extracts
them (maximum RC at slow, minimum RC at fast). Arrivals are in ns from the ``clk_core`` port edge.

Slow corner (1.08 V, 125 C)
---------------------------

::

    clock report of build/flow/6_final.def at the slow corner
    wires extracted (dsrx_slow_rcmax.spef), arrival = midpoint of early and late (5% derates)

    clock      sinks      min     mean      max     skew  late max
    clk_core   12335    2.449    2.494    2.603    0.154     2.758
    clk_d2       807    2.513    2.521    2.530    0.016     2.694
    clk_d4      2612    2.453    2.480    2.514    0.061     2.676
    clk_core: 2 registers ahead of the tree root, 0.797 to 0.798 ns, not counted above

    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.027      0.089  u_bufmgr.u_bank4.u_macro/A_CLK after u_ofdm_release.fifo_data[4][32]$_DFFE_PP_/CLK
    clk_d4        -0.014      0.150  u_bufmgr.u_bank4.u_macro/A_CLK after u_scq_release.accumulator[5][12]$_DFF_PN0_/CLK

    forwarded ofdm_clk at the pin 2.772 ns, +0.251 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 2.735 ns, +0.255 ns from the mean clk_d4 leaf

    PASS insertion clk_core                             2.603 ns (limit 3.000)
    PASS skew within clk_core                           0.154 ns (limit 0.600)
    PASS insertion clk_d2                               2.530 ns (limit 3.000)
    PASS skew within clk_d2                             0.016 ns (limit 0.600)
    PASS insertion clk_d4                               2.514 ns (limit 3.000)
    PASS skew within clk_d4                             0.061 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.089 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.150 ns (limit 0.600)
    CLOCK REPORT PASS (slow)

Fast corner (1.32 V, -40 C)
---------------------------

::

    clock report of build/flow/6_final.def at the fast corner
    wires extracted (dsrx_fast_rcmin.spef), arrival = midpoint of early and late (5% derates)

    clock      sinks      min     mean      max     skew  late max
    clk_core   12335    1.078    1.116    1.181    0.103     1.256
    clk_d2       807    1.118    1.126    1.133    0.015     1.218
    clk_d4      2612    1.064    1.092    1.124    0.060     1.202
    clk_core: 2 registers ahead of the tree root, 0.375 to 0.375 ns, not counted above

    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.010      0.062  u_bufmgr.u_bank4.u_macro/A_CLK after u_ofdm_release.fifo_data[6][40]$_DFFE_PP_/CLK
    clk_d4        -0.024      0.116  u_bufmgr.u_bank4.u_macro/A_CLK after u_scq_release.started[0]$_DFFE_PN0P_/CLK

    forwarded ofdm_clk at the pin 1.230 ns, +0.104 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 1.184 ns, +0.092 ns from the mean clk_d4 leaf

    PASS insertion clk_core                             1.181 ns (limit 3.000)
    PASS skew within clk_core                           0.103 ns (limit 0.600)
    PASS insertion clk_d2                               1.133 ns (limit 3.000)
    PASS skew within clk_d2                             0.015 ns (limit 0.600)
    PASS insertion clk_d4                               1.124 ns (limit 3.000)
    PASS skew within clk_d4                             0.060 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.062 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.116 ns (limit 0.600)
    CLOCK REPORT PASS (fast)

The router's own extraction
---------------------------

``make clock-report``, which ``make backend`` runs, reads the router's nominal extraction of the
same layout, which counts about 2 ohm a via where the kit's LEF gives 20. Its figures are lower,
and it also passes:

.. list-table::
   :header-rows: 1

   * - figure
     - slow, nominal extraction
     - slow, hand-off SPEF
     - fast, nominal extraction
     - fast, hand-off SPEF
   * - insertion, clk_core / clk_d2 / clk_d4
     - 2.304 / 2.280 / 2.272 ns
     - 2.603 / 2.530 / 2.514 ns
     - 1.047 / 1.026 / 0.998 ns
     - 1.181 / 1.133 / 1.124 ns
   * - skew within clk_core / clk_d2 / clk_d4
     - 0.116 / 0.011 / 0.027 ns
     - 0.154 / 0.016 / 0.061 ns
     - 0.099 / 0.009 / 0.036 ns
     - 0.103 / 0.015 / 0.060 ns
   * - coincident-edge skew to clk_d2 / clk_d4
     - 0.092 / 0.084 ns
     - 0.089 / 0.150 ns
     - 0.078 / 0.084 ns
     - 0.062 / 0.116 ns

The worst coincident pair of ``clk_d4`` on the hand-off SPEF is an SRAM clock pin of bank 4 against
a pacing register, 0.150 ns at slow. The timed simulation of the same layout (``make phase-timed``
in the release run) probes register clock pins only and saw at most 0.114 ns at slow and 0.089 ns
at fast.
