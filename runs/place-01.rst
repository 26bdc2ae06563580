place-01 and place-02: first placements of the whole design
===========================================================

place-01 placed the netlist of synth-02 (commit 3482972) on the L floorplan with the scan swap,
scan stitching, repair of slew and capacitance, and placed timing at the slow corner with ideal
clocks. The die came out at 2,696 by 2,434 um for 53% over the L core (5.27 mm2), with the width
set by area rather than by the north macro row (2,269 um).

::

    clock          wns_ns       tns_ns  endpoints
    clk_core       -0.796      -33.572      33984
    clk_d2          2.809        0.000       1733
    clk_d4          2.957        0.000       7436

About 90 endpoints failed, in three groups::

    -0.796  9 u_queue.u_scq_engine.u_requests.out_data -> u_queue.u_scq_engine.r_tail
    -0.744 30 u_reorder.s5_channel -> u_reorder.rstate_write_data
    -0.349  5 u_bufmgr.reserve_pending -> u_queue.u_ofdm_engine.depth

The first is the SC-QAM request selecting its channel's state through a 30-way multiplexer and
updating it in the same cycle, the second the forwarding compare at the head of the reorder
update stage, and the third the buffer manager's free handshake reaching the OFDM depth counter.
We changed the queue (commit 34eed8c) to read the requested channel's state on its own
multiplexer and to pick OFDM events from registers, and the reorder unit (commit 18f5e7f) to
compare forwarding channels one stage earlier.

place-02 placed the resynthesized netlist (76,710 cells) and came out worse, at -2.060 ns::

    -2.060 19 u_config.exec_address -> u_config.reply_data
    -1.093 84 u_bufmgr.trunc_pending -> u_queue.u_scq_engine.tail

The configuration path is 17 cells deep, but most of its delay is in weak drivers on long wires
(an ``o21ai_1`` at 0.78 ns, an ``a22oi_1`` at 1.1 ns), because the placement stage repaired only
slew and capacitance. The SC-QAM engine still takes the free handshake into its event choice.
The next run adds setup repair to the placement stage.

place-03 added setup repair after the slew and capacitance repair of the placement stage, on the
same netlist. It sized the weak drivers and closed the core clock at placement::

    clock          wns_ns       tns_ns  endpoints
    clk_core        0.245        0.000      34098
    clk_d4          2.899        0.000       7436
    clk_d2          2.745        0.000       1733

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization of the L core
   * - place-01
     - -0.796
     - -33.57
     - +1.05
     - 54.5%
   * - place-02
     - -2.060
     - -86.42
     -
     -
   * - place-03
     - +0.245
     - 0
     - +1.51
     - 54.2%

The floorplan check then failed on the scan chains, because timing repair had put inverter pairs
on some scan nets and the check followed only buffers. The check now follows inverters too and
passes, with six ``clk_core`` chains of 2,198 to 2,199 registers, one ``clk_d2`` chain of 807
and one ``clk_d4`` chain of 2,628. Placement timing uses placement parasitics and ideal clocks,
so the clock trees and extraction are still to come.
