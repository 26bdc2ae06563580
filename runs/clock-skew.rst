Coincident-edge skew report
===========================

Made by ``make clock-report`` (``scripts/clock_report.tcl``) on the extracted layout of run route-06
(commit 250ebb5, RTL of 9175558), one corner per session. Arrivals are in ns from the ``clk_core``
port edge. The ECO stages of route-06 touch no clock net, so route-05 gave the same figures.

Slow corner (1.08 V, 125 C)
---------------------------

::

    clock report of build/flow/6_final.def at the slow corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13271    2.234    2.284    2.370    0.136     2.518
    clk_d2       807    2.259    2.268    2.273    0.013     2.413
    clk_d4      2628    2.237    2.247    2.258    0.021     2.400
    clk_core: 2 registers ahead of the tree root, 0.578 to 0.578 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2        -0.016      0.111  u_bufmgr.u_bank0.u_macro/A_CLK after u_ofdm_release.response_data[16]$_DFF_P_/CLK
    clk_d4        -0.037      0.133  u_bufmgr.u_bank0.u_macro/A_CLK after u_scq_release.accumulator[12][10]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 2.636 ns, +0.368 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 2.463 ns, +0.216 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             2.370 ns (limit 3.000)
    PASS skew within clk_core                           0.136 ns (limit 0.600)
    PASS insertion clk_d2                               2.273 ns (limit 3.000)
    PASS skew within clk_d2                             0.013 ns (limit 0.600)
    PASS insertion clk_d4                               2.258 ns (limit 3.000)
    PASS skew within clk_d4                             0.021 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.111 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.133 ns (limit 0.600)
    CLOCK REPORT PASS (slow)

Fast corner (1.32 V, -40 C)
---------------------------

::

    clock report of build/flow/6_final.def at the fast corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13271    0.958    0.985    1.046    0.088     1.115
    clk_d2       807    0.970    0.974    0.979    0.009     1.044
    clk_d4      2628    0.949    0.957    0.965    0.016     1.030
    clk_core: 2 registers ahead of the tree root, 0.256 to 0.256 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2        -0.011      0.076  u_bufmgr.u_bank4.u_macro/A_CLK after u_ofdm_release.fifo_data[5][52]$_DFFE_PP_/CLK
    clk_d4        -0.028      0.097  u_bufmgr.u_bank4.u_macro/A_CLK after u_scq_release.underflows[23][10]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 1.125 ns, +0.151 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 1.048 ns, +0.091 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             1.046 ns (limit 3.000)
    PASS skew within clk_core                           0.088 ns (limit 0.600)
    PASS insertion clk_d2                               0.979 ns (limit 3.000)
    PASS skew within clk_d2                             0.009 ns (limit 0.600)
    PASS insertion clk_d4                               0.965 ns (limit 3.000)
    PASS skew within clk_d4                             0.016 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.076 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.097 ns (limit 0.600)
    CLOCK REPORT PASS (fast)

The two divider flops hang on the core tree root by design, ahead of the matched delay that the
core branch carries, and are left out of the ``clk_core`` skew. Their only loads are each other,
the divided clock muxes and the load strobes, and their paths are timed by the sign-off
command.

route-04 (commit 0c24335) gave 0.054 and 0.072 ns of coincident-edge skew at the slow corner and
0.062 and 0.078 ns at the fast corner, with insertion delays of 2.067 ns (slow) and 0.934 ns (fast)
on ``clk_core``.
