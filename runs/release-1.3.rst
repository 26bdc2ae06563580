release-1.3: the release run
============================

Release 1.3 is the commit titled "Release 1.3", 3c95ab6, whose files are exactly those of
e87ab35, with the figures of ``runs/signoff.csv`` recorded on route-11's layout in signoff-11. It
was built from a fresh clone beside the project's other checkouts, with an empty build folder, in
three steps. No two sign-off runs overlapped.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (run signoff-12)
     - SIGNOFF PASS, 30 passed, record 17 of 17; every project check passed
     - 21 min
   * - ``signoff run signoff/dsrx.toml --release -j 8``
     - SIGNOFF PASS at the release bars, 30 passed, lock 3 of 3, record 17 of 17, nothing open or not run
     - 17 min
   * - ``make handoff`` and ``make test-handoff``
     - HANDOFF PASS, 12 views; every bad case of the hand-off checks failed as expected
     - about 5 min

The final DEF of the clone is byte for byte that of route-11 in the main build (md5 7a812ee0), so
every figure of signoff-11 holds for the release. The release run's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 104 s
    PASS  lvs          14 of 14 items passed, 442 s
    PASS  drc          3 of 3 items passed, 588 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  rtl          7 of 7 items passed, 898 s
            note: not a full proof: 6 of 44704 compare points rest on 20000 random cycles (u_bufmgr.room_ok, u_reorder.c5_lost[1], u_reorder.c5_lost[2] and 3 more)
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rtl check rests 6 of its 44,704 compare points on random cycles, as in signoff-11. The tool
layer's equivalence proof of the same final netlist through its synthesis passed in the main
build, with scan held off.

Also on this layout
-------------------

- ``make mutant-proofs`` on the RTL of release 1.3: mutants 9, 12, 20 and 21 proved equivalent in
  their units by k-induction at depths 9, 8, 4 and 4, as in mutants-01.
- ``make antenna-strict`` on the final GDS of the main build (the same layout): 31 rules, 0 markers (14 min).

Not run for this release
------------------------

The release run leaves out the kit's extra DRC rules and its density rules. Both ran on the same
layout after it (drc-06): the extra rules found no marker, and the density minimums fail as
expected without fill. The sparse IR feed was not run.
