ir-01: static IR drop under a sparser feed
==========================================

The static IR drop of the sign-off is judged with the block fed where an assumed chip TopMetal2
mesh crosses its TopMetal1 straps: horizontal TopMetal2 straps every 151.2 um for each net, and a
feed point at every crossing with a strap of the same net, 462 for VDD and 427 for VSS. A chip may
feed the block more sparsely, so we ran the sign-off command's IR check once more with a quarter
of these points. ``make ir-sparse`` writes the points with ``scripts/power_sources.py --stride 2``
(one strap in two of each net, at one mesh line in two) into a copy of the power configuration,
and runs ``signoff run --only ir`` on a copy of the sign-off configuration that includes them. It
ran on the final layout of route-07, rebuilt by make from commit bfde580, and took 20 minutes::

    PASS  ir           2 of 2 items passed, 1187 s
            note: static, with ideal supplies: VDD at the 123 points of power.sources; VSS at the 116 points of power.sources
    drop/VDD  0.11508 % (at most 2.5), 1.38 mV at u_bufmgr._09949_ (847.201, 695.1)
    drop/VSS  0.20192 % (at most 2.5), 2.42 mV at u_bufmgr._11638_ (1577.76, 1288.69)

The currents are those of the power check, from the workload run's activity on the final netlist
at the typical corner (92.42 mW). The full feed is the whole sign-off's own figure (signoff-06):

.. list-table::
   :header-rows: 1

   * - feed
     - points, VDD / VSS
     - worst drop, VDD
     - worst drop, VSS
     - share of the 2.5% per rail
   * - every crossing, 151.2 um mesh (signoff-06)
     - 462 / 427
     - 0.078% (0.93 mV)
     - 0.108% (1.30 mV)
     - 4.3%
   * - one crossing in four (ir-01)
     - 123 / 116
     - 0.115% (1.38 mV)
     - 0.202% (2.42 mV)
     - 8.1%

The worst VSS point lies in the buffer manager near the inner corner of the L, at (1,577.76,
1,288.69) um, under both feeds. The drop roughly doubles on VSS with a quarter of the feed, and
stays under a tenth of the budget. Both figures are static, with ideal supplies at the feed
points; the chip's own drop from its bumps to the TopMetal2 mesh comes on top of them.

Not run: a dynamic drop, and a feed sparser than one crossing in four.
