signoff-02: timing and DRC on route-03
======================================

route-03 (commit 81c1866, snapshot ``build/snap3``) drives each ``scan_out`` port through a
buffer, the one failure of signoff-01. We ran the timing group and the DRC deck on it with the
sign-off command (``signoff run signoff/dsrx.toml -D layout=build/snap3 --only timing`` and
``--only drc``)::

    PASS  electrical   19 of 19 items passed, 651 s
    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  slack        42 of 42 items passed, 668 s
    PASS  corners      12 of 12 items passed, 669 s
    PASS  exceptions   3 of 3 items passed, 1191 s
    PASS  constrained  19 of 19 items passed, 1193 s
    PASS  clocks       16 of 16 items passed, 1193 s
    PASS  sdc          21 of 21 items passed, 1194 s
    figures: period_ns=8.138 setup_slack_ns=0.18801 hold_slack_ns=0.080306 timed_endpoints=86889

    FAIL  drc          3 of 4 items passed, 2682 s
            fail pending/*: nothing fails under the pending row dsrx:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The deck found no marker on route-03, so the only failure was the stale pending row, which is
now removed. The run took 45 minutes on 6 cores. The kit's extra rules are left out, as a
release of a design of over 10,000 cells leaves them out; they run on one core for hours at this
die size. Density was not checked by this run.

Setup slack is +0.188 ns and hold slack +0.080 ns over both modes and all corners, with
extracted parasitics. The electrical group now passes, so the scan output buffers of route-03
cleared the last timing-group failure of signoff-01.

Not run on route-03: the function group, power, IR drop, goals and the record, which wait for
the top-level bench.
