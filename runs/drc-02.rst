drc-02: the kit's extra DRC rules with doubled time-outs
========================================================

In drc-01 the sign-off command stopped two of the six parts of the kit's extra rules at its
180-minute time-out. ``make drc-extra`` now writes ``patience = 2`` into its copy of the
configuration beside ``extra_rules = true``, which doubles every time-out of the command. We
started it at 19:18, within the session's first hour, on the final layout of route-07 rebuilt by
make from commit bfde580 (``make drc-extra SIGNOFF_JOBS=6``). That GDS equals the release run's in
every record but the creation dates of the library and its cells, and its DEF is the same file.

The run ended after 14,779 s (4.1 hours)::

    PASS  drc          3 of 3 items passed, 14779 s
            note: density was not checked
    SIGNOFF PARTIAL dsrx (not signed off): 1 passed; not run: lock, design, bench, ...

The three items are the GDS against the database (``gds/wires``, 0 shapes missing;
``gds/cells``, 0 cells differ) and the deck, which ran 862 KLayout rules, the main deck's and the
extra ones, and found no marker. Each part's log ends with ``Number of DRC errors for maximum rule
set: 0``, and no report of the run holds a marker item:

.. list-table::
   :header-rows: 1

   * - part
     - rules in the report
     - markers
     - time
   * - main deck (front end, back end, wells)
     - 590
     - 0
     - ended by 20:41
   * - extra0, front-end rules
     - 179
     - 0
     - 12,485 s
   * - extra1, LU.a
     - 1
     - 0
     - 2,311 s
   * - extra2, LU.d
     - 1
     - 0
     - 2,810 s
   * - extra3, LU.d1
     - 1
     - 0
     - 2,119 s
   * - extra4, LU.c and LU.c1
     - 2
     - 0
     - 14,162 s
   * - extra5
     - 88
     - 0
     - 1,073 s

The two parts that had not ended in drc-01 took 3.5 and 3.9 hours, past the single time-out of
180 minutes and within the doubled one of 360. The run shared the machine with the whole sign-off
signoff-06, the release run and their builds.

The kit's extra rules are thereby met on the final layout, by the sign-off command's own DRC. This
run is outside the whole sign-off, which leaves the extra rules out at this size as a release
does, so its verdict is PARTIAL by design. The density rules were not part of it (drc-01).
