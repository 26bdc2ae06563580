drc-05: extra DRC rules and the strict antenna deck on release 1.2
==================================================================

The release run of release 1.2 leaves out the kit's extra DRC rules, as a release of over 10,000
cells may, and the strict antenna deck is not part of the sign-off. Both ran on route-09's layout
(drc-03, signoff-09). This run repeats them on the released layout of route-10, which has 31 more
delay cells and their wires.

Both ran in the main build on the layout of commit 26a494f, whose final DEF is byte for byte the
release clone's (md5 93bf3422), side by side after the release run had ended.

``make drc-extra SIGNOFF_JOBS=6`` (a copy of the configuration with ``extra_rules = true`` and
``patience = 2``, the sign-off command's DRC alone), in 2,390 s::

    PASS  drc          3 of 3 items passed, 2390 s
            note: density was not checked
    SIGNOFF PARTIAL dsrx (not signed off): 1 passed; not run: lock, design, bench, ...

The GDS matched the database (0 shapes missing, 0 cells differ), the deck ran 862 rules, and no
part's report holds a marker (front end 41 rules, back end 540, wells 9, extra parts 179, 1, 1,
1, 2 and 88). Each extra part's log ends with ``Number of DRC errors for maximum rule set: 0``.

``make antenna-strict`` (``scripts/antenna_strict.py`` on the final GDS)::

    ANTENNA STRICT /work/main/build/flow/6_final.gds (dsrx): 31 rules, 0 markers
    ANTENNA STRICT PASS

The density rules ran on the same layout in drc-04. The sparse IR feed was not run.
