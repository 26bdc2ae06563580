Coincident-edge skew report
===========================

Made by ``make clock-report`` (``scripts/clock_report.tcl``) on the extracted layout of run route-03
(commit 81c1866), one corner per session. Arrivals are in ns from the ``clk_core`` port edge.

Slow corner (1.08 V, 125 C)
---------------------------

::

    clock report of build/flow/6_final.def at the slow corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13201    1.873    1.903    1.994    0.121     2.129
    clk_d2       807    1.917    1.922    1.932    0.015     2.058
    clk_d4      2628    1.905    1.920    1.941    0.036     2.065
    clk_core: 2 registers ahead of the tree root, 0.323 to 0.323 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.018      0.077  u_bufmgr.u_bank0.u_macro/A_CLK after u_ofdm_release.fifo_data[4][54]$_DFFE_PP_/CLK
    clk_d4         0.016      0.089  u_bufmgr.u_bank0.u_macro/A_CLK after u_scq_release.scq_data[26]$_DFFE_PN0P_/CLK
    
    forwarded ofdm_clk at the pin 2.244 ns, +0.323 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 2.126 ns, +0.207 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             1.994 ns (limit 3.000)
    PASS skew within clk_core                           0.121 ns (limit 0.600)
    PASS insertion clk_d2                               1.932 ns (limit 3.000)
    PASS skew within clk_d2                             0.015 ns (limit 0.600)
    PASS insertion clk_d4                               1.941 ns (limit 3.000)
    PASS skew within clk_d4                             0.036 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.077 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.089 ns (limit 0.600)
    CLOCK REPORT PASS (slow)

Fast corner (1.32 V, -40 C)
---------------------------

::

    clock report of build/flow/6_final.def at the fast corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13201    0.815    0.846    0.908    0.093     0.973
    clk_d2       807    0.844    0.849    0.863    0.019     0.924
    clk_d4      2628    0.816    0.824    0.835    0.019     0.895
    clk_core: 2 registers ahead of the tree root, 0.136 to 0.136 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.003      0.064  u_bufmgr.u_bank0.u_macro/A_CLK after u_ofdm_release.response_data[22]$_DFF_P_/CLK
    clk_d4        -0.022      0.092  u_bufmgr.u_bank0.u_macro/A_CLK after u_scq_release.accumulator[10][14]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 0.980 ns, +0.131 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 0.920 ns, +0.095 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             0.908 ns (limit 3.000)
    PASS skew within clk_core                           0.093 ns (limit 0.600)
    PASS insertion clk_d2                               0.863 ns (limit 3.000)
    PASS skew within clk_d2                             0.019 ns (limit 0.600)
    PASS insertion clk_d4                               0.835 ns (limit 3.000)
    PASS skew within clk_d4                             0.019 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.064 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.092 ns (limit 0.600)
    CLOCK REPORT PASS (fast)

The two divider flops hang on the core tree root by design, ahead of the matched delay that the
core branch carries, and are left out of the ``clk_core`` skew. Their only loads are each other,
the divided clock muxes and the load strobes, and their paths are timed by the sign-off
command, whose clocks check passed on route-02.
