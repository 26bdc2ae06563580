Coincident-edge skew report
===========================

Made by ``make clock-report`` (``scripts/clock_report.tcl``) on the extracted layout of run route-07
(commit 2b575a6, the 24-channel design with the RTL of 5a36aec), one corner per session. Arrivals
are in ns from the ``clk_core`` port edge.

Slow corner (1.08 V, 125 C)
---------------------------

::

    clock report of build/flow/6_final.def at the slow corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   12335    2.188    2.227    2.304    0.116     2.444
    clk_d2       807    2.269    2.275    2.280    0.011     2.429
    clk_d4      2612    2.245    2.255    2.272    0.027     2.420
    clk_core: 2 registers ahead of the tree root, 0.639 to 0.639 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.048      0.092  u_ofdm_release.ofdm_data[56]$_DFFE_PN0P_/CLK after u_reorder.s2_cells[2]$_DFF_PN0_/CLK
    clk_d4         0.028      0.084  u_scq_release.rate[13][2]$_DFF_PN0_/CLK after u_reorder.s2_cells[2]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 2.515 ns, +0.241 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 2.521 ns, +0.266 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             2.304 ns (limit 3.000)
    PASS skew within clk_core                           0.116 ns (limit 0.600)
    PASS insertion clk_d2                               2.280 ns (limit 3.000)
    PASS skew within clk_d2                             0.011 ns (limit 0.600)
    PASS insertion clk_d4                               2.272 ns (limit 3.000)
    PASS skew within clk_d4                             0.027 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.092 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.084 ns (limit 0.600)
    CLOCK REPORT PASS (slow)

Fast corner (1.32 V, -40 C)
---------------------------

::

    clock report of build/flow/6_final.def at the fast corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   12335    0.948    0.985    1.047    0.099     1.112
    clk_d2       807    1.017    1.021    1.026    0.009     1.100
    clk_d4      2612    0.963    0.979    0.998    0.036     1.067
    clk_core: 2 registers ahead of the tree root, 0.289 to 0.289 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.036      0.078  u_ofdm_release.ofdm_data[30]$_DFFE_PN0P_/CLK after u_bufmgr.u_payload_fifo.storage[12][10]$_DFFE_PP_/CLK
    clk_d4        -0.006      0.084  u_bufmgr.u_bank4.u_macro/A_CLK after u_scq_release.ts_count[2]$_DFFE_PN0P_/CLK
    
    forwarded ofdm_clk at the pin 1.124 ns, +0.104 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 1.078 ns, +0.099 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             1.047 ns (limit 3.000)
    PASS skew within clk_core                           0.099 ns (limit 0.600)
    PASS insertion clk_d2                               1.026 ns (limit 3.000)
    PASS skew within clk_d2                             0.009 ns (limit 0.600)
    PASS insertion clk_d4                               0.998 ns (limit 3.000)
    PASS skew within clk_d4                             0.036 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.078 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.084 ns (limit 0.600)
    CLOCK REPORT PASS (fast)

The two divider flops hang on the core tree root by design, ahead of the matched delay that the
core branch carries, and are left out of the ``clk_core`` skew. Their only loads are each other,
the divided clock muxes and the load strobes, and their paths are timed by the sign-off
command.

Earlier layouts at the slow corner (coincident-edge skew to clk_d2 and clk_d4, ``clk_core``
insertion): route-06 (32 channels, commit 250ebb5) 0.111 and 0.133 ns, 2.370 ns; route-04
(commit 0c24335) 0.054 and 0.072 ns, 2.067 ns.
