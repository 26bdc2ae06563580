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
