signoff-01: sign-off checks on route-02
=======================================

A whole run of the sign-off command was started on route-02 and stopped after 20 minutes,
because the function group first builds the top-level bench in Verilator, which takes about 25
minutes for each build (see bench-01), and the gate-level, coverage and mutant runs build it
again. We then ran every check outside the function group, power and IR drop on the same layout
(``signoff run signoff/dsrx.toml -D layout=build/snap2 --only ...``)::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       23 of 23 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          14 of 14 items passed

Setup, hold, recovery, removal and pulse width pass in both modes at the slow, typical and
fast corners with extracted parasitics, so the fixes of route-02 (tie fanout, port buffers,
shift-mode hold repair, the ``u_rstate`` channel, the stop control on the core tree) cleared
every timing and clock item of route-01. The only failure is the scan outputs, which the new
scan_mode gates left without a port buffer. route-03 drives each of them through a buffer; that
layout has not been through the sign-off command yet.

Not run or not finished: DRC (the deck was still running when the session's runs were
stopped), the function group (bench, gate-level runs, coverage, mutants), power, IR drop,
goals and the record.
