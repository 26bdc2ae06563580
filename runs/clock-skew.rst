Coincident-edge skew report
===========================

Made by ``make clock-report`` (``scripts/clock_report.tcl``) on the extracted layout of run route-04
(commit 0c24335, RTL of 0df2aa4), one corner per session. Arrivals are in ns from the ``clk_core``
port edge. This is the layout that passed the whole sign-off (signoff-03).

Slow corner (1.08 V, 125 C)
---------------------------

::

    clock report of build/flow/6_final.def at the slow corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13271    1.982    2.008    2.067    0.085     2.201
    clk_d2       807    2.018    2.028    2.036    0.018     2.166
    clk_d4      2628    1.995    2.006    2.016    0.021     2.145
    clk_core: 2 registers ahead of the tree root, 0.517 to 0.517 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2         0.020      0.054  u_ofdm_release.fifo_data[7][17]$_DFFE_PP_/CLK after u_queue.scq_response_data[53]$_DFFE_PP_/CLK
    clk_d4        -0.001      0.072  u_bufmgr.u_payload_fifo.storage[1][42]$_DFFE_PP_/CLK after u_scq_release.rate[29][15]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 2.307 ns, +0.279 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 2.303 ns, +0.297 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             2.067 ns (limit 3.000)
    PASS skew within clk_core                           0.085 ns (limit 0.600)
    PASS insertion clk_d2                               2.036 ns (limit 3.000)
    PASS skew within clk_d2                             0.018 ns (limit 0.600)
    PASS insertion clk_d4                               2.016 ns (limit 3.000)
    PASS skew within clk_d4                             0.021 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.054 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.072 ns (limit 0.600)
    CLOCK REPORT PASS (slow)

Fast corner (1.32 V, -40 C)
---------------------------

::

    clock report of build/flow/6_final.def at the fast corner
    wires extracted (6_final.spef), arrival = midpoint of early and late (5% derates)
    
    clock      sinks      min     mean      max     skew  late max
    clk_core   13271    0.856    0.881    0.934    0.078     1.000
    clk_d2       807    0.872    0.876    0.884    0.012     0.944
    clk_d4      2628    0.856    0.865    0.872    0.016     0.932
    clk_core: 2 registers ahead of the tree root, 0.225 to 0.225 ns, not counted above
    
    clock      mean diff worst pair  pins of the worst pair
    clk_d2        -0.004      0.062  u_bufmgr.u_payload_fifo.storage[1][42]$_DFFE_PP_/CLK after u_ofdm_release.fifo_data[4][17]$_DFFE_PP_/CLK
    clk_d4        -0.015      0.078  u_bufmgr.u_payload_fifo.storage[1][42]$_DFFE_PP_/CLK after u_scq_release.underflows[2][8]$_DFF_PN0_/CLK
    
    forwarded ofdm_clk at the pin 0.994 ns, +0.117 ns from the mean clk_d2 leaf
    forwarded scq_clk  at the pin 0.989 ns, +0.123 ns from the mean clk_d4 leaf
    
    PASS insertion clk_core                             0.934 ns (limit 3.000)
    PASS skew within clk_core                           0.078 ns (limit 0.600)
    PASS insertion clk_d2                               0.884 ns (limit 3.000)
    PASS skew within clk_d2                             0.012 ns (limit 0.600)
    PASS insertion clk_d4                               0.872 ns (limit 3.000)
    PASS skew within clk_d4                             0.016 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d2        0.062 ns (limit 0.600)
    PASS coincident-edge skew clk_core to clk_d4        0.078 ns (limit 0.600)
    CLOCK REPORT PASS (fast)

The two divider flops hang on the core tree root by design, ahead of the matched delay that the
core branch carries, and are left out of the ``clk_core`` skew. Their only loads are each other,
the divided clock muxes and the load strobes, and their paths are timed by the sign-off
command, whose clocks check passed on route-04.
