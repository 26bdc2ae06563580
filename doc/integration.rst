Integration notes
=================

DSRX is a hard block of the Remote PHY node chip, flat, with one level named ``dsrx``. These
notes give what the chip needs to place, clock, power and test it. Ports and registers are in
the interface note, and the design in the specification. The figures are those of release 1.1,
whose changes from release 1.0 are listed in the last section but one.

Outline and abutment
--------------------

The block is an L. Its die is the six-corner polygon of a bounding box of 2,648.16 x 2,392.74 um
(6,336,358 um2) less a north-east notch of 1,059.36 x 1,077.30 um, whose inner corner lies at
(1,588.80, 1,315.44) um from the block's origin. The outline is fixed for the frozen netlist, and
the floorplan note gives its derivation. The notch is left to the OFDM modulator, which abuts its
two inner edges. Nothing of the block lies in the notch: no row, cell, pin, wire, strap or
obstruction. The hand-off LEF gives the outline as the L, not only as the box.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``s_axis_*``, ``rsp_*``, ``clk_core``, ``rst_*``, ``scan_*``
   * - south
     - ``scq_*``, including ``scq_clk``
   * - notch inner edges, near the inner corner
     - ``ofdm_*``, including ``ofdm_clk``

Signals use Metal1 to Metal5. The OFDM pins lie outwards from the notch's inner corner, half on
its floor (Metal2) and half on its west wall (Metal3), on every fourth track from 20 um past the
corner. Each is 1 um long and ends 0.5 um inside the die edge, because the router extends a wire
one track past the end of a pin. The chip's wire from the notch crosses that 0.5 um to reach the
pin. In the layout, routing blockages on every layer kept the block's own wires one spacing of
their layer away from the notch edges. The modulator keeps its cells and metal at the kit's
spacing from the notch edges, as for any abutment. The block's supply pins are its vertical
TopMetal1 straps, and TopMetal2 is left to the chip.

Every pin's layer, edge and position is in the Pin table note, which is generated from the final
layout.

Clocks
------

``clk_core`` (122.88 MHz) comes from the timing PLL. The block divides it by 2 and by 4 and
forwards the results on ``ofdm_clk`` and ``scq_clk``. Data on the OFDM and SC-QAM buses is timed
against these forwarded clocks at the block's pins (5.7 ns outside for OFDM, 14.6 ns for
SC-QAM). The forwarded clocks stop low at the end of the ``scq_clk`` period in progress one
``clk_core`` cycle after ``rst_core_n`` is asserted, so one period later when it falls in the
last ``clk_core`` cycle of a period, and stay low until the restart. They restart with a rising
edge that coincides with a rising edge of ``clk_core``, in the same phase after every reset.
``scan_clk`` (25 MHz) is used in scan shift only.

The trees are built inside the block. The figures below are from the clock reports of the
release 1.1 hand-off, from the ``clk_core`` port edge to the register and SRAM clock pins, on the
sign-off extraction of each corner (maximum RC at slow, minimum RC at fast):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, slow (min / mean / max)
     - insertion, fast (min / mean / max)
   * - ``clk_core``
     - 12,396
     - 2.453 / 2.499 / 2.712 ns
     - 1.079 / 1.118 / 1.198 ns
   * - ``clk_d2``
     - 807
     - 2.516 / 2.524 / 2.534 ns
     - 1.120 / 1.128 / 1.134 ns
   * - ``clk_d4``
     - 2,612
     - 2.453 / 2.481 / 2.515 ns
     - 1.065 / 1.092 / 1.125 ns
   * - ``ofdm_clk`` at its pin
     -
     - 2.777 ns
     - 1.232 ns
   * - ``scq_clk`` at its pin
     -
     - 2.736 ns
     - 1.184 ns

The chip balances ``clk_core`` at the block's pin against these insertions. Every port budget
counts from the mean clock arrival at the block's registers, and the hand-off constraints give
that reference as numbers for each corner: the early and late arrival of the register nearest the
mean, 2.339 and 2.658 ns at slow and 1.040 and 1.196 ns at fast for ``clk_core``, 3.243 and
3.661 ns at slow and 1.232 and 1.406 ns at fast for ``scan_clk`` in ``shift`` (release 1.1
hand-off).
The functional timing models have no arc from ``clk_core`` to ``ofdm_clk`` and ``scq_clk``, so
the chip defines both as generated clocks at the block's pins, divided by 2 and by 4, with the
latencies above.

The timed simulation of the final netlist with the hand-off parasitics showed every rising edge
of ``clk_d2`` and ``clk_d4`` at the probed leaves within 0.267 ns (slow) and 0.127 ns (fast) of
a rising core edge, through long resets, one-cycle reset pulses and a reset during traffic (make
target ``phase-timed``). After a core reset both divided clocks restart on the fourth core edge
after the first one that follows the release.

Resets and initialization
-------------------------

``rst_core_n`` resets the whole block, and ``rst_d2_n`` and ``rst_d4_n`` reset the OFDM and
SC-QAM release units alone. All three may be asserted and released at any time, without
relation to a clock. ``rst_d2_n`` and ``rst_d4_n`` are sampled only at edges of their own clock
and must be held low for at least two periods of it (32.6 ns and 65.1 ns). A shorter pulse may
be ignored. Each reset is released inside the block through a synchronizer, so ``clk_core``
must run for the release to take effect. After ``rst_core_n`` is released,
``s_axis_tready`` rises at most 300 ``clk_core`` cycles (2.44 us) after the first rising edge at
which ``rst_core_n`` is seen high, while the initialization pass clears the session table and
the channel state. A sequence that brings the block up:

1. Start ``clk_core``, with ``rst_core_n``, ``rst_d2_n`` and ``rst_d4_n`` low and ``scan_mode``
   and ``scan_en`` low.
2. Release the three resets.
3. Wait for ``s_axis_tready``, insert the sessions and set each channel's registers through the
   configuration frames, then send traffic.

Scan
----

``scan_mode`` is static. It is 0 in the functional mode (constraints ``func``). In test it is 1:
every register is then clocked by ``scan_clk`` and the reset synchronizers are bypassed, so that
the tester controls the resets. With ``scan_en`` = 1 as well (constraints ``shift``), the eight
chains shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 25 MHz, and ``ofdm_clk`` and
``scq_clk`` carry ``scan_clk``. Each chain stays inside one functional clock domain. The scan
shift simulation of the final netlist passes through every chain (``make scan-shift``).

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - registers per chain
   * - 0 to 4
     - ``clk_core``
     - 2,478, 2,478, 2,477, 2,477, 2,477
   * - 5
     - ``clk_d2``
     - 807
   * - 6 and 7
     - ``clk_d4``
     - 1,306, 1,306

The longest chain takes 2,478 shift cycles, 99.1 us at 25 MHz. The placement flow writes the
order of the registers in each chain to ``scan_chains.txt`` in its build folder, which is not
among the hand-off views.

Port budgets
------------

Every port is driven by the equivalent of ``sg13g2_buf_4`` and loads 20 fF. Budgets count the
time taken outside the block, from the mean clock arrival at the block's registers, or from the
forwarded clock's pin for the OFDM and SC-QAM buses.

.. list-table::
   :header-rows: 1

   * - interface
     - outside budget
   * - ingress (``s_axis_*``)
     - 4.4 ns both ways
   * - responses (``rsp_*``)
     - 3.3 ns both ways
   * - OFDM bus (``ofdm_*``)
     - 5.7 ns both ways
   * - SC-QAM bus (``scq_*``)
     - 14.6 ns both ways
   * - test ports in ``shift``
     - 40% of the scan period

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um per
net, over the whole L. Horizontal Metal5 straps join them to the Metal1 rails, and each SRAM has
its own Metal5 straps over its supply bands.

The static IR drop is judged with the block fed where an assumed chip TopMetal2 mesh crosses
the block's TopMetal1 straps: horizontal TopMetal2 straps for each of VDD and VSS every
151.2 um, VSS half a pitch from VDD, with a feed point at every crossing of a strap of the same
net. ``make power-sources`` writes these points from the final layout, and ``make signoff``
first checks that the committed points match it. The drop was measured by the sign-off
command's IR check at the workload's power, with ideal supplies at the feed points, under this
feed and under one with a quarter of its points (one strap in two at one mesh line in two):

.. list-table::
   :header-rows: 1

   * - feed
     - worst drop, VDD / VSS
     - block's share of the 2.5% per rail
     - left to the chip
   * - every crossing (462 VDD, 427 VSS points, run signoff-06)
     - 0.078% / 0.108%
     - 4.3%
     - 2.39% (28.7 mV)
   * - one crossing in four (123 and 116 points, run ir-01)
     - 0.115% / 0.202%
     - 8.1%
     - 2.30% (27.6 mV)

The chip's mesh and bumps, from the bumps to the TopMetal2 straps over the block, have the rest
of the budget. Both figures are static; no dynamic drop was computed.

The block takes 92.4 mW at the typical corner (1.2 V, 25 C) in the workload run: internal
71.9 mW, switching 20.5 mW and leakage 0.02 mW, of which the clock trees take 21.0 mW (run
signoff-05, and 92.42 mW in signoff-06). The sign-off command computed it from the activity of the RTL workload on every pin
of the final netlist, without cell delays, so glitch power is left out.

Decoupling
~~~~~~~~~~

At the workload's 92.9 mW (release 1.1) the block draws 77 mA on average from its 1.2 V supply, of
which the clock trees draw 17.5 mA in pulses at each core edge. Over one ``clk_core`` cycle of
8.138 ns that is a charge of 627 pC. If the decoupling alone is to deliver one cycle's charge while
the supply droops by no more than 5% (60 mV), the block needs

    C = I T / dV = 77 mA x 8.138 ns / 60 mV = 10.4 nF

The specification gives only the static drop of 2.5% per rail, so the 5% dynamic droop is our
assumption for the chip's budget.

From release 1.2 on, the block holds decap cells. They are inserted at global route, the last
placement step before detailed routing, after the antenna repair and ordered by IR drop. Decap cells
placed as filler after routing break the kit's rule M1.b, and the sign-off command's notes on closing
report that cells inserted before detailed routing leave it clean. The fill step after routing still
places only ``sg13g2_fill_1`` and ``sg13g2_fill_2``.

The capacitance of each cell was simulated on the kit's typical models at 1.2 V and 27 C (``make
decap-capacitance``). Even if every free site at global route held ``sg13g2_decap_8``, the block
would get 913,630 / 7 x 35.5 fF = 4.63 nF, well under the 10.4 nF needed. Every free stretch of four
sites or more therefore takes a decap cell, except a reserve in every row for the cells that the
routed repair and the two ECO stages place later.

.. list-table::
   :header-rows: 1

   * - cell
     - sites
     - capacitance
   * - ``sg13g2_decap_8``
     - 7
     - 35.5 fF
   * - ``sg13g2_decap_4``
     - 4
     - 17.9 fF

The reserve comes from what those stages added in release 1.1's build. The routed repair added 93
hold buffers and resized 12 cells, at most 16 sites in one row and 12 within 100 um of one row. The
two ECO stages of the functional ECO added 24 cells and resized 70, at most 32 sites (eight cells) in
one row. The widest cell that they place is ``sg13g2_dlygate4sd3_1`` of 9 sites. Every row therefore
keeps one free stretch of 16 sites for each 660 um of its length, at least one, staggered from row to
row. A full-width row keeps four stretches, 64 sites, twice the largest addition to one row. The gaps
too small for a decap cell take fill cells at once, and fill cells take what is left of the reserve at
the end.

The repairs after routing take the sites of spacer cells as free, and the decap cells are spacer cells
in the kit's LEF. In a probe that raised the routed hold margin to force 630 hold buffers, the repair
placed them over decap cells, deleted 674 of them and filled the gaps again with fill and decap cells
(459 fewer in all), whether the decap cells were fixed, held untouched or given a reserve four times as
dense. Once inserted, the decap cells are therefore made core cells in the layout database and fixed.
The repairs then place their cells in the reserve and on the sites of fill cells. A second probe with
428 hold buffers kept every decap cell through the two ECO stages and the fill step (run decap-01).

On release 1.2 (run route-09) the block takes 65.1 mW at the workload (signoff-09), 54 mA
on average, so the same rule asks for 54 mA x 8.138 ns / 60 mV = 7.4 nF. The decap cells give
3.82 nF (99,814 ``sg13g2_decap_8`` and 15,681 ``sg13g2_decap_4``), and the chip must still
provide about 3.5 nF next to the block or in its own fill. Route-08, the first layout of release
1.2, held 115,661 decap cells of 3.83 nF. The
table gives the figures of the earlier run decap-01 on release 1.1's netlist, where the block
needed 10.4 nF:

.. list-table::
   :header-rows: 1

   * - figure (run decap-01)
     - value
   * - free sites at global route
     - 913,630
   * - reserve, 1,259 stretches in 731 rows
     - 20,144 sites
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4`` inserted
     - 107,610 / 18,846
   * - sites taken by decap cells
     - 828,654
   * - decap cells in the final DEF
     - 126,456, all of those inserted
   * - decap capacitance
     - 4.15 nF
   * - left to the chip
     - 6.3 nF

``make check-decap`` compares the count of the final DEF and of the LVS netlist with the count
inserted, and fails if a stage log reports a failed legalization (DPL-0036), filler cells in the way
(DPL-0037) or a gap that no filler fits (DPL-0002). The LVS netlist (``dsrx_lvs.v``) holds the decap and fill cells with their supply
connections. The timing netlist (``dsrx.v``) holds neither, since they carry no timing.

Fill and density
----------------

The block draws no fill: its GDS holds the cells, macros, wires and grid of the layout only. The
kit's density rules are chip rules, a global minimum for each layer and a minimum coverage in
every 800 x 800 um window of the chip, and the block alone does not meet their minimums. Run
drc-04 (the sign-off command's DRC with the density rules on, on the final layout of release 1.2)
measured them over the block's bounding box of 5,938,181 um2, the empty notch included. Over the
L alone (4,868,527 um2, the box less the notch) each figure is 1.22 times as high, since nothing
of the block lies in the notch:

.. list-table::
   :header-rows: 1

   * - layer
     - over the box (measured)
     - over the L (computed)
     - the kit's global minimum
   * - Activ
     - 28.0%
     - 34.2%
     - 35%
   * - GatPoly
     - 17.6%
     - 21.5%
     - 15%
   * - Metal1
     - 28.9%
     - 35.3%
     - 35%
   * - Metal2 / Metal3 / Metal4
     - 11.9% / 13.7% / 13.3%
     - 14.6% / 16.7% / 16.2%
     - 35%
   * - Metal5
     - 5.8%
     - 7.1%
     - 35%
   * - TopMetal1
     - 4.7%
     - 5.7%
     - 25%

No maximum was exceeded, and TopMetal2, which is the chip's, is empty. The windows are laid
over the block's bounding box, the notch included, which the block leaves empty:

.. list-table::
   :header-rows: 1

   * - window rule
     - windows under the minimum
     - wholly in the notch
     - reaching into it
     - wholly over the L
   * - Activ (AFil.g2)
     - 8
     - 2
     - 6
     - 0
   * - Metal1 (M1Fil.h)
     - 8
     - 2
     - 6
     - 0
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 28 / 27 / 27 / 30
     - 2 each
     - 10 each
     - 16 / 15 / 15 / 18

GatPoly meets its global minimum. The chip's fill has to bring Metal2 to TopMetal1 over the
block's area into the kit's limits, and Metal1 and Activ over the chip as a whole, keeping the
fill rules' spacing to the block's wires, straps and SRAMs. The rows of the block are full of
cells and decap cells, so its Activ and Metal1 cannot rise by fill inside them; no Activ or
Metal1 window wholly over the L failed. Release 1.0's layout, measured the same way in drc-01,
had Activ 23.5% and Metal1 21.2% over its box, before decap cells were added.

Views
-----

``make handoff`` writes the views of the final layout into one folder, and the README lists them.
Each timing view models one corner and one mode:

.. list-table::
   :header-rows: 1

   * - view
     - slow (1.08 V, 125 C, maximum RC)
     - fast (1.32 V, -40 C, minimum RC)
   * - Liberty, ``func``
     - ``dsrx_func_slow.lib``
     - ``dsrx_func_fast.lib``
   * - Liberty, ``shift``
     - ``dsrx_shift_slow.lib``
     - ``dsrx_shift_fast.lib``
   * - SPEF
     - ``dsrx_slow_rcmax.spef``
     - ``dsrx_fast_rcmin.spef``
   * - SDC
     - ``dsrx_func.sdc`` and ``dsrx_shift.sdc`` with ``dsrx_corner`` set to ``slow``
     - the same with ``dsrx_corner`` set to ``fast``
   * - clock report
     - ``clock_slow.txt``
     - ``clock_fast.txt``

The GDS, the LEF and the netlists serve every corner and mode. The timing netlist ``dsrx.v`` holds
neither fill nor decap cells. The LVS netlist ``dsrx_lvs.v`` holds both, with the supply connections
of every cell. The shift models are needed because
the chip times its scan chains through the block, and only in ``shift`` do the forwarded clock
ports carry ``scan_clk`` to the neighbours. The Hand-off views note gives how each view was made
and its known limits.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with the functional ECO of the room check (ECO note). For the chip
nothing changes at the outline, the pins or their order: the hand-off LEF of release 1.1 has the
same 287 pins with the same shapes, and the pin table is unchanged. One pin's antenna figures
changed (``ofdm_data[20]``, whose wire the router laid again). The obstructions, the GDS, the
netlist, the SPEF files and the timing models are new, and the chip must take all of them from
release 1.1. The supply straps, the power grid and the IR feed points are those of release 1.0.

The ECO added 2,074 cells and 61 registers in the buffer manager, and a branch of nine inverters
on the ``clk_core`` tree for the new registers. Timing at the block's boundary moved as follows
(hand-off clock reports and the port slack under the committed constraints, release 1.0 against
release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``clk_core`` insertion, slow (mean / max)
     - 2.494 / 2.603 ns
     - 2.499 / 2.712 ns
   * - ``clk_core`` insertion, fast (mean / max)
     - 1.116 / 1.181 ns
     - 1.118 / 1.198 ns
   * - skew within ``clk_core``, slow / fast
     - 0.154 / 0.103 ns
     - 0.259 / 0.119 ns
   * - coincident-edge skew to ``clk_d2`` / ``clk_d4``, slow
     - 0.089 / 0.150 ns
     - 0.196 / 0.258 ns
   * - coincident-edge skew to ``clk_d2`` / ``clk_d4``, fast
     - 0.062 / 0.116 ns
     - 0.078 / 0.133 ns
   * - ``ofdm_clk`` / ``scq_clk`` at the pin, slow
     - 2.772 / 2.735 ns
     - 2.777 / 2.736 ns
   * - reference latency ``clk_core``, slow (early / late)
     - 2.334 / 2.654 ns
     - 2.339 / 2.658 ns
   * - worst port slack, ``func`` slow / fast
     - 1.425 / 2.896 ns
     - 1.422 / 2.894 ns
   * - worst port slack, ``shift`` slow / fast
     - 10.898 / 18.008 ns
     - 10.799 / 17.966 ns
   * - divided clocks' edges from a core edge, timed simulation, slow / fast
     - 0.114 / 0.089 ns
     - 0.267 / 0.127 ns
   * - ``clk_core`` chains
     - 2,465 to 2,466 registers
     - 2,477 to 2,478 registers

The later maximum insertion and the wider skews come from the new branch, whose leaves are the
latest of the tree. Every figure stays inside its limit. The largest change of one port's slack is
-0.235 ns on ``ofdm_data[20]`` at slow (8.513 ns left).

Changes in release 1.2
----------------------

Release 1.2 has the function and ports of release 1.1 on a smaller L. The rest of these notes
still gives release 1.1's figures where this section does not replace them. The figures are from
the layout of route-10, its release run release-1.2 (release commit d2e231e) and the hand-off
views of the same build.

- Outline: a bounding box of 2,562.72 x 2,317.14 um (5,938,181 um2, inside the outline goal of
  5,900,000 to 5,950,000 um2) with a notch of 1,025.28 x 1,043.28 um, derived at 53% starting
  utilization. The aspect, pin sides and pin order are those of release 1.1. Pin positions
  follow the shorter edges, and the Pin table note gives each.
- Decap cells: 115,495 cells of 3.82 nF in the block, and about 3.5 nF left to the chip
  (Decoupling above). The LVS netlist holds them, the timing netlist does not.
- Timing at the boundary: every port budget passed (19 of 19 items) at both corners. Under the
  hand-off constraints every port meets hold at the fast corner by +0.059 ns or more in both
  modes (``scan_in[1]`` in ``shift``; the outputs +0.064 ns), since the routed repair pads the
  ports against the hand-off budgets (run route-10).
- Clock latencies, hand-off extraction, mean at the registers: ``clk_core`` 2.416 ns, ``clk_d2``
  2.549 ns and ``clk_d4`` 2.432 ns at slow, and 1.012, 1.053 and 0.994 ns at fast. The latest
  ``clk_core`` leaves (2.627 ns at slow) are the buffer banks' read registers, clocked one buffer
  after the tree for setup (run route-09). The forwarded clocks reach their pins 0.406 ns
  (``ofdm_clk``) and 0.294 ns (``scq_clk``) after their mean leaf at slow.
- Power at the workload: 65.1 mW at the typical corner, against 92.9 mW in release 1.1.
- Clock gates: 1,111 gates of up to four registers as leaves of the ``clk_core`` tree, with
  ``scan_en`` as their test enable (specification, section Clock gating).

Changes in release 1.3
----------------------

Release 1.3 is release 1.2 with three RTL faults mended (a frame cut right after its sequence
number, the level of a channel still purging after a domain reset, and a packet in the queue's
intake at a domain reset), laid out again. The figures are from the layout of route-11 and the
hand-off views of the same build (signoff-11).

- Outline, pins and LEF: the outline of release 1.2, and every signal pin at the place, layer and
  shape of release 1.2's Pin table. The LEF's pins differ from release 1.2's only in their antenna
  figures. The obstructions and the views' timing are new, so the chip takes every view again.
- Decap cells: 114,719, whose capacitance was not measured.
- Timing at the boundary: every port budget passed (19 of 19 items). Under the hand-off
  constraints every port meets hold at the fast corner by +0.051 ns or more (``rsp_tlast`` in
  ``func``, ``s_axis_tvalid`` +0.059 ns in ``shift``).
- Clock latencies, hand-off extraction, mean at the registers: ``clk_core`` 2.680 ns, ``clk_d2``
  2.879 ns and ``clk_d4`` 2.891 ns at slow, and 1.152, 1.087 and 1.108 ns at fast, about 0.26 ns
  later at slow than release 1.2's. The latest leaf is 2.912 ns (``clk_d4``) at slow. The
  forwarded clocks reach their pins 0.404 ns (``ofdm_clk``) and 0.246 ns (``scq_clk``) after their
  mean leaf at slow.
- Power at the workload: 65.7 mW at the typical corner.

Open items
----------

- The functional timing models have no arc to ``ofdm_clk`` and ``scq_clk``. The chip defines them
  as generated clocks with the latencies of the clock reports.
- The hand-off constraints time the outputs up to 0.171 ns (``func``) and 0.335 ns (``shift``)
  tighter than the committed constraints, since a fixed reference latency carries no credit for
  the clock path that an output's launch register shares with the reference. From release 1.2
  on, the routed repair meets the hand-off budgets at the fast corner (run route-10).
- The block draws no fill, and its densities are under the kit's minimums (see Fill and density).
- The block's decap cells give 3.82 nF of the 7.4 nF that its 54 mA needs in release 1.2, so the
  chip provides the other 3.5 nF (see Decoupling). The droop budget behind that figure is assumed, and no dynamic
  drop was computed.
- The IR figures are static and assume the feed of an assumed chip mesh.
- The scan chain order is not a hand-off view.
