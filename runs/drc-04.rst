drc-04: the kit's density rules on release 1.2
==============================================

The whole sign-off runs the kit's DRC without its density rules. This run put the final layout of
release 1.2 through them, as drc-01 did for release 1.0, to give the chip's fill its figures.

The layout
----------

``make drc-density SIGNOFF_JOBS=2`` ran in the main build folder on the layout of route-10
(commit 26a494f, the flow of the release candidate 8e917d2). Its final DEF is byte for byte the
one that the clean clone of the release built (md5 93bf3422), and the two GDS files differ only
in the date fields of their structure headers (3,196 bytes, all in date records). The target
writes a copy of the configuration with ``density = true`` under ``[decks]`` and runs the sign-off
command's DRC alone.

Result
------

FAIL as expected, 3 of 17 items passed, 1,573 s. The GDS matched the database (``gds/wires``,
``gds/cells``) and the deck ran 590 rules. Every failing rule is a minimum density, global or in
an 800 x 800 um window; no maximum failed, and no rule of the main deck failed::

    FAIL  drc          3 of 17 items passed, 1573 s
      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
      fail rule/AFil.g2: 8 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
      fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
      fail rule/M1Fil.h: 8 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ... [%]: 25.00'
      (the same pair for Metal2 to Metal5: 28, 27, 27 and 30 windows; TM1.c and TM2.c, the global
      TopMetal1 and TopMetal2 minimums)

Unlike release 1.0 (drc-01), GatPoly passes its global minimum, and the Metal1 windows fell from
12 to 8. The decap cells, which release 1.0 did not have, fill most free sites of the rows with
gate poly and Metal1; no run separated their share.

The density report of the run, over the bounding box of 5,938,181 um2 with the notch in it:

.. list-table::
   :header-rows: 1

   * - layer
     - drc-04, release 1.2
     - drc-01, release 1.0
     - minimum
   * - Activ
     - 28.03%
     - 23.51%
     - 35%
   * - GatPoly
     - 17.64%
     - 13.96%
     - 15%
   * - Metal1
     - 28.94%
     - 21.16%
     - 35%
   * - Metal2 / Metal3 / Metal4
     - 11.94% / 13.71% / 13.29%
     - 11.74% / 13.35% / 13.08%
     - 35%
   * - Metal5
     - 5.83%
     - 6.07%
     - 35%
   * - TopMetal1 / TopMetal2
     - 4.66% / 0%
     - 4.72% / 0%
     - 25%

Over the L alone (4,868,527 um2) each figure is 1.22 times as high: Activ 34.2%, Metal1 35.3%,
Metal5 7.1%. The failing windows, read from the markers' boxes against the notch (x from
1,537.44 um, y from 1,273.86 um):

.. list-table::
   :header-rows: 1

   * - window rule
     - failing
     - wholly in the notch
     - reaching into it
     - wholly over the L
   * - Activ
     - 8
     - 2
     - 6
     - 0
   * - Metal1
     - 8
     - 2
     - 6
     - 0
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 28 / 27 / 27 / 30
     - 2 each
     - 10 each
     - 16 / 15 / 15 / 18

The integration notes' section "Fill and density" gives these figures to the chip. The block
draws no fill. The kit's own density script was not run on this GDS.
