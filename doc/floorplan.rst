Floorplan
=========

DSRX is an L-shaped block. Its bounding box is W wide and H high, and the north-east notch of 0.4 W by 0.45 H
is left to the OFDM modulator, which abuts the notch edges. The die itself is the L (a six-corner DEF die
polygon), so the notch edges are die edges and carry the OFDM pins. Nothing of ours lies in the notch: no row,
cell, pin, wire or strap.

The outline is derived from the netlist at 53% starting utilization. While a netlist still changes, the
floorplan lays out the outline that the derivation below gives for the netlist at hand. Once the netlist is
final, its four figures go into ``fixed_outline`` in ``flow/settings.tcl`` (the
floorplan log prints that line as ``FLOORPLAN fixed_outline {W H notch_W notch_H}``). From then on the
floorplan lays out the fixed outline and still prints the derivation beside it, so a changed netlist shows at
once how far its own 53% outline would lie from the fixed one. A fixed outline must be laid out to the
database unit.

Outline
-------

The L core must hold the standard cells, the growth from the scan swap and the macros at the starting
utilization of 53%:

    A_core = (A_cells + A_scan + A_macros) / 0.53

``A_scan`` is measured, not estimated. For every register with a scan twin the script adds the difference of the
two masters' areas (``sg13g2_dfrbpq_1`` is 48.99 um2 and ``sg13g2_sdfrbpq_1`` 63.50 um2).

The core is the die less a margin (9.6 um in x, 11.34 um in y, whole sites and rows). The height is 0.894 W
(the aspect of the architecture estimate of 2,260 by 2,020 um) rounded up to whole rows, plus both margins.
The notch corner lies at x_n = 0.6 W and y_n = 0.55 H, snapped outwards to whole sites and rows so that the
notch is never smaller than 0.4 W by 0.45 H. The L core is then

    A_L(W) = (W - 2 m_x) (y_n - 2 m_y) + (x_n - 2 m_x) (H - y_n)

and the script finds the smallest W on the site grid with A_L(W) >= A_core by bisection.

The north-west leg must also take ``u_rstate`` and ``u_rdesc`` side by side along its north edge.
``u_rstate`` stands at the west core edge, ``u_rdesc`` two halos further east on the 0.48 um macro grid, and
the halo of ``u_rdesc`` must end west of the notch corner:

    x_n >= 9.60 + 784.48 + 2 x 40 + 416.64 + 40 = 1,330.72 um

With x_n rounded down to whole sites this needs W >= 2,218.56 um. This is the one figure of the north macro
row. The floorplan derives it from the macros' LEF sizes and the settings (``north_row_width``) and bounds the
width with it, and the macro placement ends the halo of ``u_rdesc`` exactly there and stops if the notch
corner lies west of it. It replaces the 2,268.53 um of release 1.1, which counted a halo at each end of the
row and no core margin. The larger of the two widths is used.

.. list-table:: Outline of release 1.1 (run route-07), of release 1.1's netlist on the derivation (run decap-01) and of
   release 1.2 (runs route-08 and route-09)
   :header-rows: 1

   * - quantity
     - route-07
     - decap-01
     - release 1.2
   * - standard cells (A_cells)
     - 1,278,744 um2
     - 1,287,143 um2
     - 1,130,930 um2
   * - scan growth (A_scan)
     - 228,542 um2 (15,745 registers)
     - 229,427 um2 (15,806 registers)
     - 203,169 um2 (13,997 registers)
   * - macros (A_macros)
     - 1,190,155 um2
     - 1,190,155 um2
     - 1,190,155 um2
   * - L core needed (A_core)
     - 5,089,510 um2
     - 5,107,028 um2
     - 4,762,744 um2
   * - W from area
     - 2,647.93 um
     - 2,654.40 um
     - 2,562.72 um
   * - W from the north macro row
     - 2,268.53 um (old rule)
     - 2,218.56 um
     - 2,218.56 um
   * - die W x H
     - 2,648.16 x 2,392.74 um
     - 2,654.40 x 2,396.52 um
     - 2,562.72 x 2,317.14 um
   * - notch corner (x_n, y_n)
     - (1,588.80, 1,315.44) um
     - (1,592.64, 1,315.44) um
     - (1,537.44, 1,273.86) um
   * - notch
     - 1,059.36 x 1,077.30 um
     - 1,061.76 x 1,081.08 um
     - 1,025.28 x 1,043.28 um
   * - L core
     - 5,089,544 um2
     - 5,107,696 um2
     - 4,766,351 um2
   * - bounding box
     - 6,336,358 um2
     - 6,361,325 um2
     - 5,938,181 um2
   * - utilization after placement, scan and repair
     - 55.1%
     - 55.1%
     - 55.1%

Area sets the width, with over 340 um to spare over the macro row on release 1.2 and over 400 um on release
1.1. Release 1.2's figures stand in ``fixed_outline``. From release 1.2 on, the outline goal of the sign-off limits is
this derived outline: a bounding box of 5,900,000 to 5,950,000 um2, in which the derived 5,938,181 um2 lies. Releases
1.0 and 1.1 keep the goal of their own outline (6,300,000 to 6,340,000 um2) in the limits of their commits.

Keep-out of the notch
---------------------

The rows follow the L core, so none is made in the notch. A placement blockage covers the notch, and a routing
obstruction covers it on every layer from Metal1 to TopMetal2. The obstructions start one minimum spacing of
their layer inside the notch, so that the OFDM pins on the notch edges keep their spacing. The power grid is
built on the L core and stays out of the notch.

Macros
------

Every macro is placed by ``flow/macros.tcl`` from its LEF size, in R0 or MX only, on the site and row grid
(which lies on the manufacturing grid), with a 40 um halo. The SRAMs have all their signal pins on the bottom
edge, so R0 faces the pins south and MX faces them north.

.. list-table:: Macro placement of run route-07 (lower-left corner)
   :header-rows: 1

   * - instance
     - size (um)
     - orientation
     - position (um)
     - pins face
   * - ``u_bank0``
     - 784.48 x 191.34
     - MX
     - (9.60, 11.34)
     - north, to the west capture channel
   * - ``u_bank1``
     - 784.48 x 191.34
     - R0
     - (9.60, 313.74)
     - south, to the west capture channel
   * - ``u_bank2``
     - 784.48 x 191.34
     - MX
     - (9.60, 585.90)
     - north, to the parser and lookup
   * - ``u_bank3``
     - 784.48 x 191.34
     - MX
     - (1,853.76, 11.34)
     - north, to the east capture channel
   * - ``u_bank4``
     - 784.48 x 191.34
     - R0
     - (1,853.76, 313.74)
     - south, to the east capture channel
   * - ``u_bank5``
     - 784.48 x 191.34
     - MX
     - (1,853.76, 585.90)
     - north, to the OFDM release
   * - ``u_link``
     - 402.61 x 219.77
     - R0
     - (1,122.24, 1,081.08)
     - south, to the queue band
   * - ``u_session``
     - 596.48 x 118.78
     - R0
     - (9.60, 2,071.44)
     - south, to the lookup
   * - ``u_rstate``
     - 784.48 x 64.36
     - R0
     - (9.60, 2,313.36)
     - south, to the reorder unit
   * - ``u_rdesc``
     - 416.64 x 191.34
     - R0
     - (874.08, 2,188.62)
     - south, to the reorder unit

The rules behind these positions:

- The banks stand in two columns in the south leg, flush with the west and east core edges and with the south
  edge. In each column the lower two banks face each other across a channel of two halos and eight rows
  (110.24 um), which holds their capture registers. The top bank faces north.
- The band between the columns (about 1,060 um wide) holds the bank read mux, the queue and the SC-QAM release,
  above the SC-QAM pins.
- ``u_link`` is centred over that band with its top at the height where the legs meet, between the write side
  and the queue.
- ``u_rstate`` and ``u_rdesc`` run along the north edge of the north-west leg, and ``u_session`` sits under
  ``u_rstate`` at the west edge. The reorder, parser and lookup logic fills the leg below them.
- Positions hanging from the north edge are snapped down to the row grid, which leaves up to one row height
  (3.78 um) between a macro and the core edge.
- Rows are cut around every macro and its halo, and a row piece under 14 um is removed.

No placement region, group or fence is used. The macro and pin positions alone pull each unit to its place,
and the picture of the placed design shows the logic where the data flow puts it.

Pins
----

Pins are placed by interface from the port names. Signal pins use Metal3 on the west edge and Metal2 on the
south edge and the notch floor. The west notch side uses Metal3.

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - where
   * - west
     - ``s_axis_*``
     - 75
     - from the top of the west bank column to 40 um below the leg junction, behind the parser
   * - west
     - ``clk_core``, ``rst_*``
     - 4
     - within 40 um of the leg junction, beside ``u_clkrst``
   * - west
     - ``rsp_*``
     - 35
     - from 40 um above the junction to the bottom of ``u_session``
   * - west
     - ``scan_*``
     - 19
     - beside the west bank column
   * - south
     - ``scq_*``
     - 74
     - between the bank columns, clear of their halos
   * - notch floor and west side
     - ``ofdm_*``
     - 78
     - from 20 um off the inner corner, four tracks apart, half on each edge

The regions above were laid out by the pin placer for release 1.2. Since the chip has placed the block, a new
layout keeps each signal pin at the place, layer and shape that the Pin table gives it (``fixed_pins`` in
``flow/settings.tcl``), so the block's pins do not move when its netlist changes. The floorplan stops on a table
that lacks a port or an edge's pin shape, and ``make handoff`` fails while the final layout differs from the
table. Clearing ``fixed_pins`` lets the pin placer choose the places again within the regions.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The
TopMetal1 straps are the block's supply pins. TopMetal2 is left empty for the chip.

.. list-table:: Core grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - Metal1
     - horizontal rails
     - 0.44
     - row height
   * - Metal5
     - horizontal
     - 1.2
     - 75.6
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6

The rails connect to TopMetal1 by stacked vias. Each Metal5 strap runs along the middle of a row, clear of both
rails, because a strap over a rail of the other net blocks the stacked vias of that rail along its whole
length. A 2.2 um strap did not fit between the rails with those vias, so the core Metal5 straps are 1.2 um wide.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run on Metal4 in bands of the macro height, and
``VDDARRAY!`` covers only the upper part (45.465 um up to the top in R0). Every macro therefore gets its own
grid of 2.2 um Metal5 straps, placed from that instance's placed pin shapes so that every band of every supply
pin is crossed by a strap of its net. The straps connect down to the Metal4 pins and up to TopMetal1. With the
current sizes this gives two ``VDD`` straps and one ``VSS`` strap on every macro.

Scan
----

After the floorplan every register is rebuilt on its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``
and likewise for the other drive strengths and the ``dfrbp`` types), with the scan enable on ``SCE``. After
the first global placement the registers are stitched into eight chains:

- each register's domain is found by tracing its clock pin back to the ``clk_core``, ``clk_d2`` or ``clk_d4``
  scan mux output,
- every domain gets one chain and each further chain goes to the domain with the longest chains,
- each domain's registers are ordered along a serpentine of 37.8 um bands and cut into chains of equal length,
- a chain never ends on the first stage of a synchronizer.

The chain order is written to ``build/flow/scan_chains.txt`` for the scan shift simulation.

.. list-table:: Scan chains of run route-07
   :header-rows: 1

   * - domain
     - chains
     - length
   * - ``clk_core``
     - 5
     - 2,465 to 2,466
   * - ``clk_d2``
     - 1
     - 807
   * - ``clk_d4``
     - 2
     - 1,306

Checks
------

The placement stage fails on an unconstrained endpoint, on any warning while the constraints are read, on an
illegal macro (off grid, outside the core, in the notch, turned, or within two halos of another macro), on an
unconnected supply pin and on a supply net that is not connected throughout. ``make check-floorplan`` then
checks the outline on the floorplan database, where the scan twins are in place and no placement cell is yet:
the fixed outline where one is set, the height of 0.894 W in whole rows plus the margins, each side of the notch
within one site or one row above its share, and the starting utilization within 3 points of 53%. It then holds
the placed DEF to the same rules and to the floorplan and scan rules: the notch empty, halos clear, pins on the
edge of their interface, macros in R0 or MX, eight single-domain chains balanced within each domain, and no wire
above Metal5 except the grid on TopMetal1.

``make test-check-floorplan`` runs the check on two bad cases and expects each to fail. The first, a small DEF
in ``tests/cases``, holds a turned macro, a cell in the notch and a die of the wrong aspect that differs from a
fixed outline. The second puts release 1.1's outline (2,648.16 x 2,392.74 um) around the floorplan of the
current netlist, and must fail on utilization alone. With the whole 1.2 netlist (``OUTLINE_CASE_KEEP`` of 1.00)
that outline starts at 49.6% (run route-08).
