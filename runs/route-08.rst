route-08: release 1.2 on its derived outline
============================================

The first layout of the 1.2 netlist (60,512 cells, 1,111 clock gates at synthesis) on the L
outline derived at 53% starting utilization. The floorplan printed the figures below, which
now stand as ``fixed_outline`` in the settings (commit 42a5ce1):

::

    FLOORPLAN width for area 2562.72 um, width for the north macro row 2218.56 um (row 1330.72 um to the notch)
    FLOORPLAN derived die 2562.72 x 2317.14 um, notch 1025.28 x 1043.28 um, L core 4766351 um2, utilization 53.0%
    NOTE utilization 55.1% (cells 1434740 um2, macros 1190155 um2, L core 4766351 um2)

Area sets the width. The notch is 40.0% of the bounding width and 45.0% of its height, and the
bounding box is 5,938,181 um2. ``make test-check-floorplan`` saw release 1.1's outline with the
whole 1.2 netlist fail on utilization alone (49.6%).

First build and its sign-off
----------------------------

``make signoff`` in a clean clone of 42a5ce1 (run signoff-08a) gave SIGNOFF FAIL on two checks.
The outline goal failed as expected, but its pending row named the goal and not the failing item
(``die_area_um2/min``), so the row did not cover it. The clock group failed on slew::

    fail slew/func/typ_1p20V_25C: 181.92 ps (at most 150), u_clkrst.d2$_DFF_P_/CLK; 6 of 13997 pins over

A probe on the final database (typical libraries, slow extraction) named the six pins. Two are
the dividers ``u_clkrst.d2`` and ``d4``. The placer had put them 650 um from the root mux, whose
``sg13g2_mux2_2`` drove 0.08 pF of wire to them. The other four are the registers of one
four-register gate in the configuration unit's executed command (``u_config.u_exec.g_gate[9]``),
which lay 106 x 147 um apart behind a gate of drive strength 1.

Fix
---

- The tree stage moves the dividers, the matched delay and the divided clocks' muxes beside the
  root mux before any tree is built.
- The registers of a leaf gate whose half-perimeter exceeds 60 um (``gate_leaf_span``) are drawn
  to their gate. The stage moved 70 of the 1,111 gates' register groups.

Second build (route-08, commit ce29fea)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first build (42a5ce1)
     - route-08 (ce29fea)
   * - hold buffers (tree, global route, ECO stages)
     - 837, 51, 5
     - 839, 132, 33
   * - global route overflow
     - 0
     - 0
   * - decap cells inserted and in the final DEF
     - 114,804, 3.80 nF
     - 115,661, 3.83 nF
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup / hold at the flow's final extraction
     - +0.230 / +0.090 ns
     - +0.200 / +0.050 ns
   * - sign-off setup / hold
     - +0.203 / +0.017 ns
     - +0.196 / +0.059 ns
   * - clock-pin slew at typical (sign-off)
     - 181.92 ps, 6 pins over
     - within 150 ps
   * - insertion at slow, clk_core / clk_d2 / clk_d4 (hand-off extraction)
     - 2.746 / 2.604 / 2.596 ns
     - 2.519 / 2.509 / 2.617 ns

Setup stays below release 1.0's +0.319 ns (route-09 then raised it to +0.357 ns). The worst paths of signoff-08a and signoff-08 both
run from the read port of a buffer bank (``u_bufmgr.u_bank2.u_macro``) into its read register,
where the SRAM's access time at the slow corner takes most of the cycle. Release 1.1 met
+0.193 ns on the same paths. Delaying the read registers' clocks would move that slack, and was
not tried in this run.

Not run on route-08: the kit's extra DRC rules (started after it, not finished when this was
written) and the density rules. The strict antenna deck (``scripts/antenna_strict.py``) passed on
its GDS, whose DEF is the same file as signoff-08's.
