Building and testing
====================

The design is built from a clean checkout with ``make``. Every target writes into ``build/``,
which is never committed and may be a link to a cache folder. The layout stages hash their
inputs, so a stage runs again when the content of an input changes, not its date. ``make`` alone
builds the layout of the main tree to GDS with its picture and clock reports (``make backend``).

The synthesis, layout, simulation and equivalence tools are called from the tool layer
(``tools/tools.mk``, described in ``tools/README.rst``). The rest of the flow uses SDC, OpenROAD
commands and Python.

Test command
------------

CI runs ``bash .ci/run``, which installs the Debian packages that the checks use and then runs
``make ci``. The CI checks are:

- the sign-off command's lock, design, bench, coverage and mutant checks;
- the unit benches, and the buffer manager bench seen to fail on copies of the RTL whose payload
  FIFO or decision FIFO overflows;
- the sequence-cut and purge-level unit cases seen to miss on copies of the RTL with release 1.2's
  code of each mended fault;
- the flow through global placement with its own checks (unconstrained endpoints, constraints
  that match nothing, illegal macros, unconnected supplies), the floorplan check and its failing
  case, and the floorplan seen to stop on two bad pin tables;
- the equivalence proof of the placed netlist against the RTL, and the sign-off command's early
  constraint check on the placed design;
- the failing case of the strict antenna check;
- the peak-fill probe of the top-level runs with its failing cases, and the queue-guard case on
  three patched copies of the RTL, each of which must fail it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``synth``
     - netlist in ``build/synth``, with cells and the largest register groups by unit in
       ``cells.rpt``
   * - ``sdc``
     - constraint reports of both modes on the synthesized netlist
   * - ``equivalence``, ``test-equivalence``
     - equivalence of ``NETLIST`` with the RTL (through the synthesized netlist), and the same
       check seen to fail on a changed gate
   * - ``floorplan``, ``place``
     - L floorplan with macros, pins, grid and scan swap; placement with scan chains stitched
   * - ``check-floorplan``, ``test-check-floorplan``
     - floorplan and scan check of the placed design, and its bad case in ``tests/cases``
   * - ``test-fixed-pins``
     - the floorplan seen to stop on a pin table that lacks a port and on one that lacks an edge's
       pin shape
   * - ``flow-picture``
     - picture of the placement
   * - ``cts``, ``global-route``, ``route``, ``eco``, ``finish``, ``gds``
     - clock trees, routing, the scripted repair stages on the routed database (shift-mode hold,
       then functional port hold and setup, both with the hand-off output budgets at fast), fill
       and the merged GDS
   * - ``backend``
     - the layout to GDS, with its picture and clock reports
   * - ``clock-report``, ``clock-report-cts``, ``test-clock-report``
     - insertion delay and skew at the slow and fast corners on the router's extraction of the final
       layout or on the tree stage with placement estimates, and the report seen to fail on a tight
       skew limit (the hand-off clock reports use sign-off's corners)
   * - ``scan-shift``, ``test-scan-shift``, ``reset-x``, ``test-reset-x``
     - scan shift through every chain and the four-state reset check of ``SCAN_NETLIST`` (the
       placed netlist unless ``make signoff`` gives the final one), each seen to fail on its bad
       case
   * - ``phase-timed``, ``test-phase-timed``
     - timed simulation of the final netlist with the delays of each corner, checking the divided
       clocks' phase through reset cases, and its four failing cases
   * - ``unit``, ``test-unit-overflow``
     - unit benches in ``tb/unit``, and the buffer manager bench seen to fail on overflowing copies
       of the RTL
   * - ``test-fix-cases``
     - the sequence-cut case of the parser bench and the purge-level case of the queue bench, each
       seen to miss on a copy of the RTL with release 1.2's parser, level or intake code
       (``tests/cases/fault_*.patch``), and to pass on the RTL
   * - ``bench-fill``, ``test-bench-fill``, ``test-fill-overflow``
     - peak fill and refused pushes of the flip-flop arrays in seven top-level runs, the probe seen
       to fail on bad probes, and on one overflowing copy of the RTL for each FIFO and queue
   * - ``test-queue-guard``
     - the queue-guard case seen to fail on three patched copies of the RTL
   * - ``ci``
     - the CI checks
   * - ``ring-read-slack``, ``test-ring-read-slack``
     - setup slack at the slow corner of the pacing ring's ``RATE`` and ``UNDERFLOWS`` entries
       into the configuration unit's reply register on the hand-off extraction, and the check seen
       to fail on a register group that does not exist
   * - ``gate-enable-slack``, ``test-gate-enable-slack``
     - the worst setup and hold paths into the clock gates' enable pins at each corner on the
       hand-off extraction, one corner a session, and the check seen to fail on a gate cell that
       the layout does not use
   * - ``signoff``
     - the layout to GDS, our own checks of the final netlist (IR feed points, scan shift, reset
       X, timed phase, clock reports, ring read slack and gate-enable slack on the sign-off
       extraction), then the
       whole sign-off with ``signoff/dsrx.toml``; ``SIGNOFF_FLAGS=--record`` renews the rows of
       ``runs/signoff.csv``
   * - ``handoff``, ``test-handoff``
     - the hand-off views of the final layout in ``build/handoff``, each checked, and every check
       seen to fail on a bad input
   * - ``views``, ``handoff-clocks``
     - the hand-off timing models alone, and the clock reports on the hand-off parasitics
   * - ``pin-table``, ``check-pin-table``
     - the Pin table note rewritten from the final DEF, or compared with it
   * - ``power-sources``, ``check-power-sources``
     - the IR feed points of the sign-off configuration written from, or checked against, the
       final DEF
   * - ``ir-sparse``
     - the sign-off command's IR check with a quarter of the feed points
   * - ``drc-extra``, ``drc-density``
     - the sign-off command's DRC on the final layout with the kit's extra rules (time-outs
       doubled), or its density rules, turned on in a copy of the configuration (hours; outside
       the whole sign-off)
   * - ``antenna-strict``, ``test-antenna-strict``
     - a stricter copy of the kit's antenna deck on the final GDS (about an hour), and its failing
       case
   * - ``model``
     - the Murphi models of the reorder protocol (outside CI, needs the Debian package ``rumur``)
   * - ``mutant-proofs``, ``test-mutant-proofs``
     - the proofs that the four surviving mutants of the SRAM wrappers change nothing in the units
       that read them (outside CI, SymbiYosys with Yices), and the proof setup seen to fail on a
       mutation that changes the read data
   * - ``mutant-equivalence``, ``test-mutant-equivalence``
     - mutant 21's proof by the equivalence checker, and the same job seen to fail on the bank
       failing case (outside CI)

Common settings are ``THREADS`` for synthesis and equivalence, ``FLOW_THREADS`` and
``BACKEND_THREADS`` for the layout, ``SIGNOFF_JOBS`` for the sign-off command, ``NETLIST`` for the
equivalence check and ``LAYOUT_DIR`` for the hand-off, scan and phase checks (``build/flow`` by
default).

Hand-off views
--------------

``make handoff`` writes these views of the final layout into ``build/handoff`` and checks each of
them. The Hand-off views note gives the parasitic corners, the reference latencies and the known
limits.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - how it is made
   * - GDS
     - ``dsrx.gds``
     - all
     - copy of the merged final GDS
   * - LEF
     - ``dsrx.lef``
     - all
     - the router's abstract of the final database, with the notch cut out of every layer's
       obstructions, the L outline as an ``OVERLAP`` polygon, and a clear way to each notch pin
       (``flow/abstract.tcl``, ``scripts/handoff_lef.py``), read back by ``scripts/check_lef.py``
   * - netlist
     - ``dsrx.v``
     - all
     - the final netlist, written without fill; the copy is refused if it holds a fill or decap
       cell
   * - SPEF
     - ``dsrx_slow_rcmax.spef``, ``dsrx_fast_rcmin.spef``
     - slow with maximum RC, fast with minimum RC
     - extraction of the final DEF with the flow's IHP rules, capacitance scaled by 1.12 and 0.88
       (``flow/parasitics.tcl``)
   * - SDC
     - ``dsrx_func.sdc``, ``dsrx_shift.sdc``
     - each mode, both corners
     - ``scripts/handoff_sdc.py`` from the committed constraints of the mode and the reference
       latency measured at each corner (``flow/latency.tcl``)
   * - Liberty
     - ``dsrx_func_slow.lib``, ``dsrx_func_fast.lib``, ``dsrx_shift_slow.lib``,
       ``dsrx_shift_fast.lib``
     - each mode at slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``write_timing_model``, one session a mode and corner, with that corner's SPEF and the
       hand-off SDC less its ``set_driving_cell`` lines (``flow/views.tcl``)
   * - clock report
     - ``clock_slow.txt``, ``clock_fast.txt``
     - ``func``, slow and fast
     - ``scripts/clock_report.tcl`` on the hand-off SPEF: insertion delay, skew, and the forwarded
       clocks at their pins

Released layouts
----------------

A release is rebuilt from its own commit, in a clone with an empty build folder. The functional
ECO's patches and scripts stay in the main tree, outside the build and CI, and its make targets
stand at release 1.1's commit:

.. list-table::
   :header-rows: 1

   * - target at e564711
     - result
   * - ``signoff``
     - ``signoff-1.1`` then ``signoff-1.0``: each release built to GDS, our own checks on its final
       netlist, and its whole sign-off with its own configuration (``signoff/dsrx_eco.toml``,
       ``signoff/dsrx.toml``)
   * - ``eco-source``, ``eco-synth``, ``eco-changes``
     - the patched copy of the RTL in ``build/eco``, its synthesis, and its changed registers
   * - ``eco-layout``, ``eco-report``
     - the functional ECO on the release 1.0 database to GDS and picture in ``build/eco/flow``,
       and its cells and nets against release 1.0
   * - ``eco-equivalence``, ``eco-equivalence-rtl``
     - the ECO's final netlist against the patched synthesis, and the patched synthesis against the
       patched RTL
   * - ``handoff``, ``handoff-1.0``
     - the hand-off views of release 1.1 in ``build/handoff``, and those of release 1.0 in
       ``build/handoff_1.0``

At release 1.2's commit (d2e231e) and at release 1.0's, ``make signoff`` builds the one layout of
``build/flow`` and signs it off with ``signoff/dsrx.toml``, and ``make handoff`` writes its views.
The mutant proof targets stand only after release 1.2's commit.
