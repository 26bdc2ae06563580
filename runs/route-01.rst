route-01 and route-02: first routed layouts and sign-off
=========================================================

route-01 took the placement of place-03 (with the notch pins moved) through the clock trees,
timing repair, global and detailed routing, fill and the GDS merge. The first detailed route had
78 shorts where wires to the OFDM pins ran one track past the pins into the notch obstruction.
Ending those pins 0.5 um inside the die cleared them (0 router violations). We then ran the
sign-off command on a copy of that layout (snap1) with every check but the function group,
power and IR. It passed size, structure, crossings, equivalence, antenna, placement, grid,
macros, parasitics, corners, exceptions, constraints, SDC, routing, RTL comparison and LVS, and
failed three::

    FAIL  electrical  slew u_reorder.u_rstate.u_macro/A_BM[0] 0.7872 ns (at most 0.5952)
                      capacitance u_reorder.u_rstate.u_macro/A_DOUT[17] 159.5 fF (at most 64)
                      port_buffers: 102 ports meet logic with no buffer or pad between
    FAIL  slack       output_hold/shift/slow: -0.83 ns, scan_clk to ofdm_clk, 120 of 193 endpoints
                      hold/shift/slow: -0.33 ns, u_ofdm_release.ofdm_request_valid to u_queue...
    FAIL  clocks      slew/func/typ: 263.81 ps (at most 150), u_clkrst.run_sync/CLK
                      port_skew/shift/slow/scan_clk: 1.73 ns (at most 1.2), u_clkrst.run_meta/CLK

Causes and fixes, all in route-02:

- One tie cell drove all 64 mask pins of each SRAM across its width. Placement now gives every
  tied pin its own tie cell.
- ``u_session`` sat one halo pair under ``u_rstate``, whose pins face south, so the read data
  was routed round ``u_session``. 40 um of rows now lie between the two halos.
- The flow buffered no port. Placement now buffers every port.
- Shift mode clocks every register from ``scan_clk`` through three scan muxes that the
  functional trees were not matched for, and the flow repaired hold in the functional mode only.
  A stage after the tree now repairs hold under the shift constraints, and the forwarded clock
  ports are false paths in shift mode, with the reason in the constraints.
- Four stop-control flops of the dividers hung on the core tree root with the dividers. They now
  sit on the core tree, and only the two divider flops remain on the root.

route-02 is the layout of the whole sign-off run recorded in ``runs/signoff-01.rst``. Its flow
reports, at the extracted final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - clk_core setup / hold (ns)
     - +0.290 / +0.220
     - +2.940 / +0.090
   * - clk_d2 setup / hold (ns)
     - +3.070 / +0.270
     - +3.830 / +0.080
   * - clk_d4 setup / hold (ns)
     - +2.850 / +0.300
     - +3.440 / +0.100
   * - insertion clk_core / clk_d2 / clk_d4 (ns)
     - 2.105 / 2.082 / 2.052
     - 0.942 / 0.902 / 0.892
   * - skew within clk_core / clk_d2 / clk_d4 (ns)
     - 0.080 / 0.014 / 0.019
     - 0.075 / 0.019 / 0.018
   * - coincident-edge skew to clk_d2 / clk_d4 (ns)
     - 0.058 / 0.071
     - 0.059 / 0.068

Global routing had no overflow, detailed routing and the antenna check found nothing, and the
flow found no slew, capacitance or fanout violation. The clock figures come from
``make clock-report`` (``scripts/clock_report.tcl``) on the extracted layout, one corner per
session, and form the coincident-edge skew report that the specification asks for.
