Integration notes
=================

DSRX is a hard block of the Remote PHY node chip, flat, with one level named ``dsrx``. These
notes give what the chip needs to place, clock, power and test it. Ports and registers are in
the interface note, and the design in the specification.

Outline and neighbours
----------------------

The block is an L. The north-east notch, 40% of the bounding width by 45% of its height, is
left free for the OFDM modulator, which abuts the notch's inner edges. Nothing of the block lies
in the notch: no row, cell, pin, wire or strap. The exact outline is in the floorplan note.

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

Signals use Metal1 to Metal5. The block's supply pins are its vertical TopMetal1 straps, and
TopMetal2 is left to the chip.

Clocks
------

``clk_core`` (122.88 MHz) comes from the timing PLL. The block divides it by 2 and by 4 and
forwards the results on ``ofdm_clk`` and ``scq_clk``. Data on the OFDM and SC-QAM buses is timed
against these forwarded clocks at the block's pins (5.7 ns outside for OFDM, 14.6 ns for
SC-QAM). The forwarded clocks are low while ``rst_core_n`` is asserted, and restart with a rising
edge that coincides with a rising edge of ``clk_core``, in the same phase after every reset.
``scan_clk`` (25 MHz) is used in scan shift only.

Resets
------

``rst_core_n`` resets the whole block, and ``rst_d2_n`` and ``rst_d4_n`` reset the OFDM and
SC-QAM release units alone. All three may be asserted and released at any time, without
relation to a clock. After ``rst_core_n`` is released, ``s_axis_tready`` stays low for the
initialization time given in the interface note.

Test
----

``scan_mode`` = 1 selects ``scan_clk`` for every register and bypasses the reset synchronizers,
so that the tester controls the resets. With ``scan_en`` = 1 the eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. Each chain stays inside one functional clock domain.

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
first checks that the committed points match it. The block's drop under this feed is held to
the specification's 2.5% per rail. The chip's own drop, from its
bumps to the TopMetal2 mesh, comes on top of it and is the chip's to budget.

Fill and density
----------------

The block draws no fill: its GDS holds the cells, macros, wires and grid of the layout only. The
kit's density rules are chip rules, a global minimum for each layer and a minimum coverage in
every 800 x 800 um window of the chip, and the block alone does not meet their minimums. Run
drc-01 (the sign-off command's DRC with the density rules on, on the layout of route-07) measured
them over the block's bounding box of 6,336,358 um2, the empty notch included. Over the L alone
(5,195,110 um2, the box less the notch) each figure is 1.22 times as high, since nothing of the
block lies in the notch:

.. list-table::
   :header-rows: 1

   * - layer
     - over the box (measured)
     - over the L (computed)
     - the kit's global minimum
   * - Activ
     - 23.5%
     - 28.7%
     - 35%
   * - GatPoly
     - 14.0%
     - 17.0%
     - 15%
   * - Metal1
     - 21.2%
     - 25.8%
     - 35%
   * - Metal2 / Metal3 / Metal4
     - 11.7% / 13.4% / 13.1%
     - 14.3% / 16.3% / 16.0%
     - 35%
   * - Metal5
     - 6.1%
     - 7.4%
     - 35%
   * - TopMetal1
     - 4.7%
     - 5.8%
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
     - 12
     - 2
     - 7
     - 3
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 28 / 28 / 27 / 30
     - 2 each
     - 10 each
     - 16 / 16 / 15 / 18

GatPoly failed only its global minimum over the box, and meets it over the L. The chip's fill
has to bring Metal1 to TopMetal1 over the block's area into the kit's limits, keeping the fill
rules' spacing to the block's wires, straps and SRAMs. The rows of the block are full of cells,
so its Activ cannot rise by fill inside them; no Activ window wholly over the L failed, and the
global Activ minimum is met, or not, over the whole chip.
