eco-01: the room-check fix as a functional ECO
===============================================

We built release 1.1 on the routed database of release 1.0 with ``make eco-layout`` (the flow of
the Functional ECO note), then ran ``make eco-report``, ``eco-equivalence``, ``eco-scan-shift``,
their failing cases, and the sign-off command's slack, electrical, frozen, routing and placement
checks on ``signoff/dsrx_eco.toml``. No whole sign-off was run.

The check of changed registers compared 49,968 points of the two synthesized netlists, cut at their
registers, in one round, and found one that differs (the D pin of ``u_bufmgr.room_ok``) and 61
registers only in the patched netlist, as the patch describes. The tool layer's README quotes the
checker's lines. Its failing case found the changed gate of the configuration unit (9 registers of
``u_config`` listed beside ``room_ok``).

``make eco-equivalence`` proved the final netlist of eco-01 equal to the patched synthesis, register
by register, in functional mode (``scan_en`` and ``scan_mode`` held at 0), in 6 s. Its failing case,
a NAND2 of the copied cones turned NOR2, ended as no answer with ``room_ok``'s data named as
differing, which the test takes as the expected failure: the 24 registers of ``free_cells`` and
``shared_cells`` keep their release names and pair by behaviour, so the checker gives no verdict of
difference there.

Cause and fix of the setup misses
---------------------------------

The copied cones are placed from the mean of their pins and legalized around locked release cells,
which moved 98 of them over 12 rows (up to 248 um). Routed as placed, the room check missed setup
by 3.8 ns at the slow corner: the release registers that launch into the cones drive long new wires
with their own small cells, and the functional repair set the far ends apart and left them. We then
repaired the new logic on placement estimates before routing, with the release cells locked, and
raised the margins in three steps:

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
   * - eco-01c
     - 0.6 ns aim, cones rebuilt
     - 0.25 ns
     - +0.245 ns
     - +0.237 ns
     - none misses
   * - eco-01
     - as eco-01c, clock nets held
     - 0.25 ns
     - +0.238 ns
     - +0.193 ns
     - none misses

A build with the settings of eco-01c, made before the nets of the clock branch were renamed (the
netlist reader of the frozen check refused a net and a cell of one name), had the same flow figures
and gave +0.217 ns at sign-off. The frozen check of eco-01c then found a buffer that the repair on
placement estimates had put between the ``scan_clk`` input buffer and the three clock muxes
(``rebuffer34446``), a change to the clock tree. eco-01 holds the clock nets and the nets into the
muxes through that repair, and its frozen check found no clock change beyond the listed ones.
Sign-off's extraction read the new paths 0.12 to 0.14 ns slower than the router's in eco-01a and
eco-01b, which is why the functional round keeps 0.25 ns in hand. The layout tool's own command for placing and routing edits was also tried: it left a global-route
overflow of 483 and -16.8 ns of setup, and its detailed route took 439 s, so it is not used (tool
layer README, section ECO).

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
     - +0.193
     - +0.274
   * - func
     - typical
     - +2.626
     - +0.170
   * - func
     - fast
     - +2.936
     - +0.111
   * - shift
     - slow
     - +11.227
     - +0.274
   * - shift
     - typical
     - +15.674
     - +0.152
   * - shift
     - fast
     - +18.204
     - +0.055

Electrical: 19 of 19 items passed. Release 1.0 closed at +0.319 ns setup and +0.055 ns hold.

From ``make eco-report`` and the stage logs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - eco-01
   * - cells, fill left out
     - 92,297
     - 93,767
   * - cells added, removed, resized, moved
     -
     - 2,074, 604, 0, 0
   * - nets added, removed, with other pins, routed again
     -
     - 2,074, 626, 794, 1,230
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
     - 26 s patch, 17 s shift, 23 s functional, 20 s finish, 17 s GDS

The 604 removed cells are the release cone of ``room_ok``, its repair buffers among them. Of the
1,230 nets routed again, 794 changed their pins; the router laid the others again around them. The
clock tree gained one branch inverter and 8 leaf inverters for the new registers (Functional
ECO note, section Placement and clock). The shift bench passed on all eight chains of the ECO netlist,
and its failing case (chain 3 shortened by one) failed as expected.

Layout checks
-------------

On eco-01c the sign-off command's routing and placement checks passed: 0 of 94,379 signal nets
open, no short, no rule violation, no net above Metal5, and every cell placed legally
(``check_placement`` clean). Its frozen check passed ports, pins, pin order and outline, and
reported two kinds of change before the configuration listed them::

    fail placement: 604 changes: fanout27410 (removed), fanout27413 (removed), ... and 599 more
    fail clock_tree: 74 changes: eco_clock_branch (added), eco_clock_leaf_1 (added), ... and 69 more

The 604 removed cells are those of ``make eco-report``, and 70 of the clock-tree changes are the
nine inverters of the new branch and the new registers. Both are now named under ``except`` in the
ECO's sign-off configuration, with the reason. The frozen check then failed on the 4 remaining
changes, the ``scan_clk`` buffer and the three muxes behind it::

    fail clock_tree: 4 changes: rebuffer34446 (added), u_clkrst.u_mux_core.u_cell (was sg13g2_mux2_2
    on clk_core input80.X at 954.24 767.34 R0, is sg13g2_mux2_2 on clk_core rebuffer34446.X ...), ...

On eco-01 the frozen check passed 7 of 7 items::

    PASS  frozen       7 of 7 items passed, 253 s
            note: placement: frozen.except allows 604 changes
            note: clock_tree: frozen.except allows 70 changes

On eco-01 the placement check passed 3 of 3 items and the routing check 6 of 6 (0 of 94,380 signal
nets open, no short, no rule violation, in 807 s)::

    PASS  placement    3 of 3 items passed, 70 s
    PASS  routing      6 of 6 items passed, 807 s

Not run or open
---------------

- The whole sign-off of release 1.1 was not run; the lead runs it. Function, equivalence with the
  patched synthesis, the RTL check, DRC, LVS, IR, antenna and the clock checks of the sign-off
  command have not been run on this layout. Our own equivalence check and the router's antenna
  check passed.
- The hand-off views of release 1.1 were not made.
- The copied cones duplicate logic that the release computes elsewhere, so the ECO adds more cells
  than a shared netlist would. The setup slack is 0.126 ns below release 1.0's.
- The scan links to the new runs are up to 624 um long in chains 0 and 1. They meet shift timing
  and the shift bench passes. Their length was not compared with the links of the release chains.
