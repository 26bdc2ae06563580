eco-01: the room-check fix as a functional ECO
===============================================

We built release 1.1 on the routed database of release 1.0 with ``make eco-layout`` (the flow of
the Functional ECO note), then ran ``make eco-report``, ``make eco-scan-shift``, ``make
test-eco-changes`` and the sign-off command's slack, electrical, frozen, routing and placement
checks on ``signoff/dsrx_eco.toml``. No whole sign-off was run.

The check of changed registers compared 49,968 points of the two synthesized netlists, cut at their
registers, and found one that differs (the D pin of ``u_bufmgr.room_ok``) and 61 registers only in
the patched netlist, as the patch describes::

    [eqcheck] Found difference for PO: cut_d_u_bufmgr_room_ok_D (index 0)
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    eco_changes: 1 changed, 61 new and 0 removed registers in 1 rounds

Its failing case found the changed gate of the configuration unit (9 registers of ``u_config``
listed beside ``room_ok``).

Cause and fix of the setup misses
---------------------------------

The copied cones are placed from the mean of their pins and legalized around locked release cells,
which moved 98 of them over 12 rows (up to 248 um). Routed as placed, the room check missed setup
by 3.8 ns at the slow corner: the release registers that launch into the cones drive long new wires
with their own small cells, and the functional repair set the far ends apart and left them. We then
repaired the new logic on placement estimates before routing, with the release cells locked, in
three steps:

.. list-table::
   :header-rows: 1

   * - run
     - repair before routing
     - functional round margin
     - setup, flow (slow)
     - setup, sign-off
     - worst sign-off path
   * - eco-01a
     - 0.2 ns aim, logic kept
     - 0.05 ns
     - -0.344 ns
     - -0.487 ns (4 ends)
     - ``u_bufmgr.event_delta[1]`` to ``u_bufmgr.shared_ahead[14]``
   * - eco-01b
     - 0.4 ns aim, cones rebuilt
     - 0.05 ns
     - +0.110 ns
     - -0.005 ns (1 end)
     - ``u_reorder.decision_kind[1]`` to ``u_bufmgr.shared_ahead[14]``
   * - eco-01
     - 0.6 ns aim, cones rebuilt
     - 0.25 ns
     - +0.245 ns
     - +0.237 ns
     - none misses

Sign-off's extraction read the new paths 0.12 to 0.14 ns slower than the router's in eco-01a and
eco-01b, which is why the functional round now keeps 0.25 ns in hand. The router's own
``follow_edits`` was also tried for the placement and routing of the edits: it left a global-route
overflow of 483 and -16.8 ns of setup, and its detailed route took 439 s, so it is not used.

Figures
-------

Sign-off slack of eco-01, worst over all path groups of each mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.237
     - +0.274
   * - func
     - typical
     - +2.627
     - +0.170
   * - func
     - fast
     - +2.937
     - +0.111
   * - shift
     - slow
     - +11.216
     - +0.274
   * - shift
     - typical
     - +15.669
     - +0.144
   * - shift
     - fast
     - +18.201
     - +0.051

Electrical: 19 of 19 items passed. Release 1.0 closed at +0.319 ns setup and +0.055 ns hold.

From ``make eco-report`` and the stage logs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - eco-01
   * - cells, fill left out
     - 92,297
     - 93,766
   * - cells added, removed, resized, moved
     -
     - 2,073, 604, 0, 0
   * - nets added, removed, with other pins, routed again
     -
     - 2,073, 626, 793, 1,513
   * - router violations, antenna nets (final stage)
     - 0, 0
     - 0, 0
   * - slew, capacitance, fanout violations (final stage)
     - 0, 0, 0
     - 0, 0, 0
   * - ``clk_core`` chains
     - 2,465 to 2,466
     - 2,477 to 2,478
   * - run time of the ECO stages
     -
     - 27 s patch, 15 s shift, 26 s functional, 18 s finish, 18 s GDS

The 604 removed cells are the release cone of ``room_ok``, its repair buffers among them. Of the
1,513 nets routed again, 793 changed their pins; the router laid the others again around them. The
clock tree gained one branch inverter and 8 leaf inverters for the new registers (Functional
ECO note, section Placement and clock). The shift bench passed on all eight chains of the ECO netlist,
and its failing case (chain 3 shortened by one) failed as expected.

Not run or open
---------------

- The whole sign-off of release 1.1 was not run; the lead runs it. Function, equivalence with the
  patched synthesis, the RTL check, DRC, LVS, IR and the clock checks have not been run on this
  layout.
- The frozen, routing and placement checks: see the section below.
