route-11: the layout of the mended RTL, with the pins of release 1.2
====================================================================

Three RTL faults of release 1.2 were mended in the parser and the queue unit (commits a1cb646 and
0dfa2a4, run bench-06). We laid the new RTL out by a new layout run rather than a functional ECO,
since the whole flow takes under two minutes from synthesis and closes on the same outline and
settings. The build is ``make backend`` (six threads) in the main build folder.

First run: the pin placer moved the pins
----------------------------------------

The first layout of the new RTL (commit a1cb646, the parser and level mends only) met every flow
check with +0.410 ns of setup at the flow's extraction, and its sign-off passed. But the pin placer
follows the netlist, and 189 of the 285 signal pins moved along their edges (``make
check-pin-table`` failed against release 1.2's Pin table). The chip has placed the block, so
moved pins would cost it a change of its own routing for an RTL fix.

Fix (commits a88d2c0 and 0519d93)
---------------------------------

The floorplan now places every signal pin at the location, layer and shape of the Pin table
(``fixed_pins`` in ``flow/settings.tcl``, ``doc/pins.rst``) and stops on a table that lacks a
port or an edge's pin shape (``make test-fixed-pins``). The pin placer runs only when the setting
is empty::

    PINS 285 placed from doc/pins.rst

Result
------

On the final RTL (commit 0dfa2a4 and later), ``make check-pin-table`` passes, so the pins are
those of release 1.2, and the LEF's pins differ from release 1.2's only in their antenna figures.
The outline is the fixed one (2,562.72 x 2,317.14 um). The flow reported no overflow at global
route, no router violation and no antenna net after each routed stage, and no slew, capacitance
or fanout violation at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route-10)
     - route-11
   * - synthesized cells, registers
     - 60,512; 13,997
     - 60,547; 13,999
   * - setup at the flow's extraction, ``clk_core`` slow
     - +0.370 ns
     - +0.430 ns
   * - decap cells
     - 115,495
     - 114,719
   * - final DEF md5 (first 8 digits)
     - 93bf3422
     - 7a812ee0

The tree stage built the divided clocks 0.41 ns (``clk_d2``) and 0.30 ns (``clk_d4``) later than
``clk_core`` at first, where release 1.2's were 0.25 ns and 0.15 ns earlier, so the balancing
padded ``clk_core`` instead of the divided clocks (0.268 ns and 0.099 ns). The tree is therefore
about 0.24 ns longer than release 1.2's: the hand-off clock report gives 2.912 ns of insertion for
``clk_d4`` at slow against the limit of 3.0 ns (signoff-11). We did not look further into why
the divided trees came out later.
