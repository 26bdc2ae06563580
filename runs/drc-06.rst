drc-06: extra DRC rules and density rules on release 1.3
========================================================

The release run of release 1.3 leaves out the kit's extra DRC rules, as a release of over 10,000
cells may, and the density rules. Both ran in the main build on route-11's layout, whose final
DEF is byte for byte the release clone's (md5 7a812ee0), after the release run had ended. The
strict antenna deck ran on the same layout before them (release-1.3, 0 markers).

Extra rules
-----------

``make drc-extra SIGNOFF_JOBS=8`` (a copy of the configuration with ``extra_rules = true`` and
``patience = 2``, the sign-off command's DRC alone), in 1,612 s::

    PASS  drc          3 of 3 items passed, 1612 s
            note: density was not checked
    SIGNOFF PARTIAL dsrx (not signed off): 1 passed; not run: lock, design, bench, ...

The GDS matched the database (0 shapes missing, 0 cells differ), the deck ran 862 rules, and none
of its nine reports (front end, back end, wells and six extra parts) holds a marker. Each extra
part's log ends with ``Number of DRC errors for maximum rule set: 0``.

Density rules
-------------

``make drc-density SIGNOFF_JOBS=2``, in 936 s, FAIL as expected without fill: 3 of 17 items
passed. The failing rules are those of drc-04, with the same counts of 800 um windows (Activ 8,
Metal1 8, Metal2 to Metal5 28, 27, 27 and 30), and the global TopMetal1 and TopMetal2 minimums.
No maximum and no rule of the main deck failed. A first start of this run stopped before the
deck, because it raced the extra-rules run on the flow's stage hashes; it was run again alone.

.. list-table::
   :header-rows: 1

   * - layer
     - drc-06, release 1.3
     - drc-04, release 1.2
     - minimum
   * - Activ
     - 28.03%
     - 28.03%
     - 35%
   * - GatPoly
     - 17.61%
     - 17.64%
     - 15%
   * - Metal1
     - 28.94%
     - 28.94%
     - 35%
   * - Metal2 / Metal3 / Metal4
     - 11.96% / 13.73% / 13.40%
     - 11.94% / 13.71% / 13.29%
     - 35%
   * - Metal5
     - 5.58%
     - 5.83%
     - 35%
   * - TopMetal1 / TopMetal2
     - 4.66% / 0%
     - 4.66% / 0%
     - 25%

The integration notes' fill section keeps release 1.2's figures, which differ from these by at most
0.25 points (Metal5). The sparse IR feed was not run.
