drc-03: the kit's extra DRC rules on the final layout of release 1.2
===================================================================

``make drc-extra SIGNOFF_JOBS=6`` in the main build, on the final layout of route-09 (commit
81fef39; final DEF md5 36917af3, the same file as signoff-09's, and the GDS written at 18:51). The
target writes a copy of the sign-off configuration with ``extra_rules = true`` and ``patience =
2`` and runs the sign-off command's DRC alone. It started at 18:57 beside the whole sign-off
signoff-09 and the strict antenna deck, and ended after 2,623 s::

    PASS  drc          3 of 3 items passed, 2623 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL dsrx (not signed off): 1 passed; not run: lock, design, bench, ...

The three items are the GDS against the database (``gds/wires``, 0 shapes missing; ``gds/cells``,
0 cells differ) and the deck. Each part's report holds no marker item, and each extra part's log
ends with ``Number of DRC errors for maximum rule set: 0``:

.. list-table::
   :header-rows: 1

   * - part
     - rules in the report
     - markers
     - time
   * - front end
     - 41
     - 0
     - 521 s
   * - back end
     - 540
     - 0
     - 531 s
   * - wells
     - 9
     - 0
     - 246 s
   * - extra0, front-end rules
     - 179
     - 0
     - 2,182 s
   * - extra1, LU.a
     - 1
     - 0
     - 486 s
   * - extra2, LU.d
     - 1
     - 0
     - 1,139 s
   * - extra3, LU.d1
     - 1
     - 0
     - 1,093 s
   * - extra4, LU.c and LU.c1
     - 2
     - 0
     - 899 s
   * - extra5
     - 88
     - 0
     - 616 s

862 rules in all, as in drc-02 on release 1.0's final layout. Every part ended well within the
command's time-outs; on this machine the longest took 36 minutes, against 3.9 hours in drc-02.

Two earlier starts of the same target did not end: one on route-08's layout (17:39 to 18:00)
and one on route-09's first build, commit 34939d9 (18:00 to 18:56). Each was stopped when a new
layout replaced the one that it read.

This run is outside the whole sign-off, which leaves the extra rules out at this size, so its
verdict is PARTIAL by design. The density rules were not run on release 1.2; the block draws no
fill.
