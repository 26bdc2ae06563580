Functional ECO of the room check
================================

This note describes release 1.1. The main tree carries the room-check fix in its RTL, so no
later layout needs the ECO. Its patches, scripts and sign-off configuration named below stay in
the tree, outside the build and CI, and run with the make targets of release 1.1's commit,
e564711.

Release 1.1 is release 1.0 with the room-check fix of ``eco/rtl.patch``, built as a functional ECO on
the routed database of release 1.0, which the chip has already placed. The fix changes the next
state of one register of the buffer manager and adds 61 registers beside it, all on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - kind
   * - ``u_bufmgr.room_ok``
     - 1
     - next state changed
   * - ``u_bufmgr.query_store``
     - 1
     - new
   * - ``u_bufmgr.query_channel``
     - 5
     - new
   * - ``u_bufmgr.query_cells``
     - 6
     - new
   * - ``u_bufmgr.sum_channel``
     - 5
     - new
   * - ``u_bufmgr.sum_held_old``
     - 9
     - new
   * - ``u_bufmgr.sum_quota_old``
     - 9
     - new
   * - ``u_bufmgr.free_ahead``
     - 11
     - new
   * - ``u_bufmgr.shared_ahead``
     - 15
     - new

Fault
-----

The buffer manager answers a room query in the cycle after it, and a store decision reaches the
free cells and the pool sums through the reserve, event, change and sum stages, at ``q+7`` for a
query at ``q``. The room check of release 1.0 read ``free_cells`` and ``shared_cells`` directly and
showed the old held cells and quota of a channel only while that channel was in the change stage.
A store admitted by a query up to six cycles earlier was therefore not counted. With every quota at
0 and one free cell, two one-cell PSP frames on channel 30 were both admitted: ``FREE`` wrapped to
511 and the pool fell to -1, the cell writer waited on an empty free list, and the payload FIFO and
then the decision FIFO overflowed without a count. Later decisions were paired with the wrong
words. The parser's one header in 6 cycles does not prevent it, because a header can wait at the
reorder entry.

The same kind of race was looked for at the other events that the pipeline carries. A free, a
truncation return or a quota write still in the pipeline was shown in part: a channel's held cells
and quota were new in the sum stage while the pool was still old. For a free or a return that only
hides room. For a quota raise it let a query borrow up to the raise from the pool for one cycle.

Fix
---

The room check now counts every store from the cycle after its own query, at every stage until it
lands (specification, section "Room check and reservation"):

- the query of the last cycle, if it passed, and the store decision, reserve, event, change and sum
  stages each subtract their cells from the free cells and the pool;
- stores in flight on the queried channel add their cells to its held cells;
- a channel with an event in the sum stage shows its held cells and quota from before that event,
  as one in the change stage already did.

The four stages from reserve on move one stage a cycle, so their cells are subtracted from the free
cells and the pool a cycle ahead, in two new registers (``free_ahead``, ``shared_ahead``). Only the
last query and the decision stage are added in the query's own cycle, which keeps the adders off
the channel multiplexers of ``cells_held`` and ``quota``. A store within its channel's guarantee is
still counted against the pool while in flight, which can refuse a packet for at most six cycles
that the landed sums would admit. The top-level bench fails a refusal of any packet that its model
says must be admitted, and its twelve runs pass on the patched copy.

The outline, pins, macros, power grid and clock tree of release 1.0 stay. Every release cell keeps its
place and size, and the cells of the old room check that nothing reads any more are removed.

Flow
----

``make eco-layout`` runs the whole chain, from the patched RTL to the GDS and picture, in
``build/eco``. Each layout stage hashes its inputs like the backend stages, and the release's own
targets still build release 1.0.

.. list-table::
   :header-rows: 1

   * - step
     - target or stage
     - what it does
   * - patched RTL and synthesis
     - ``eco-source``, ``eco-synth``
     - the patched copy of the RTL, synthesized by the release's script
   * - changed registers
     - ``eco-changes``
     - equivalence check of the release and patched netlists, cut at their registers
   * - edit list
     - ``build/eco/flow/edits.txt``
     - ``scripts/eco_patch.py``: cones to copy, cells to sweep, new scan registers
   * - patch
     - ``5_route`` (``flow/eco_patch.tcl``)
     - edits, placement, clock branch, scan links, repair on placement estimates, routing
   * - shift-mode ECO
     - ``5_2_eco`` (``flow/eco_repair.tcl``)
     - hold repair under the shift constraints, as the release's ``5_2_eco``
   * - functional ECO
     - ``5_3_eco`` (``flow/eco_repair.tcl``)
     - setup repair under the functional constraints, as the release's ``5_3_eco``
   * - finish
     - ``6_final`` (``flow/finish.tcl``)
     - fill, checks, database, DEF, netlist without fill, SPEF, then GDS and picture
   * - comparison
     - ``eco-report``
     - cells and nets against the release DEF, chain lengths and the slack of each stage
   * - equivalence
     - ``eco-equivalence``
     - the final netlist against the patched synthesis, register by register in functional mode

The outputs carry the release's file names in ``build/eco/flow``: ``6_final.odb``, ``.def``,
``.v``, ``.spef``, ``.gds``, ``.png`` and ``scan_chains.txt``. ``make eco-scan-shift`` runs the
shift bench on the ECO netlist and its chain list.

Changed registers
-----------------

A structural comparison of the two synthesized netlists says little, because synthesis of the
patched RTL also maps the unchanged units to other gates. The changed registers are found by
function instead. ``scripts/register_cut.py`` cuts both netlists at their registers: every register
output becomes an input port and every register input pin an output port, so the equivalence
check compares next-state logic alone. Registers pair by their RTL name. The suffix that synthesis
appends names the inferred kind and differs between the runs (``free_cells`` and ``shared_cells``
lose their enable, ``$_DFFE_PN0P_`` against ``$_DFF_PN0_``), so it is left out of the pairing.

The check compares 49,968 points and finds exactly one that differs, the D pin of
``u_bufmgr.room_ok``, with the 61 new registers only in the patched netlist. This agrees with the
table above. A register-by-register check of the uncut netlists gave no answer in 900 s, because
the new registers have no partner. The checker can stop listing after a few differences, so the
wrapper runs again without the registers found until a round lists all of its own.
``make test-eco-changes`` turns one NAND2 of the configuration unit into a NOR2 in a copy of the
patched netlist, and the check must then list registers of that unit as changed.

Patch
-----

``scripts/eco_patch.py`` reads the release's final netlist and the patched one. For each changed
register it walks the patched netlist back from the D pin to register outputs, macro pins and
ports, and copies every gate on the way as a new cell (``eco_cell_N``, nets ``eco_net_N``). The
boundary nets map by register name to the release netlist, so the copied cones read the release
registers' own outputs. Reset and clock pins of the new registers take the nets of an unchanged
register that shares them in the patched netlist. The release cone of ``room_ok`` loses its load at
the D pin, and every cell whose outputs then drive nothing is swept, back to the registers. The
new registers are scan flip-flops from the start (``sg13g2_sdfrbpq``).

Note that the copied cones also hold logic that the release computes for other registers (the next
values of ``free_cells`` and ``shared_cells``, for example). They are copied rather than shared, so
no release net gains a reader beyond the cone inputs.

Placement and clock
-------------------

Fill is removed first. Each new cell starts at the mean of the pins it connects to, with clock,
reset and scan-enable nets left out, and the legalizer places the new cells with every release cell
locked. Locked cells are set back to placed after every legalization and repair.

The leaves of the core tree near the change already drive 8 registers, the fanout limit. A first
try that hung the new registers on the nearest leaves with room reached leaves up to 495 um away.
The new registers therefore get a branch of their own: one ``sg13g2_inv_4`` on
``clknet_5_29_0__2867_``, the net that feeds the level-one inverter of ``room_ok``'s leaf (its fanout
goes from 7 to 8), and 8 leaf inverters copied from ``room_ok``'s leaf, each driving 8 registers (5
on the last). The new registers see as many tree stages as their neighbours. These nine inverters
are the only change to the clock tree.

The new logic is then repaired on placement estimates, with the release cells locked, and aimed at
0.6 ns of setup slack. The repair hook of the tool layer lets it rebuild the copied cones, which
synthesis mapped for its own wire estimate. The clock nets, and the nets into the three clock muxes,
are held (do not touch) through this repair, because it once put a buffer between the ``scan_clk``
input buffer and the muxes.

Scan chains
-----------

The release chains are read back from ``build/flow/scan_chains.txt``. The new registers are shared
out over the five ``clk_core`` chains so that they differ by one register at most (2,477 or 2,478,
against 2,465 or 2,466). Each chain takes its share as one run after the chain register nearest to
the run's head, so two links of each chain change. The runs lie 8 to 624 um from their chain
register, which the 40 ns shift period covers. The shift-mode ECO round pads these links for hold.

Routing and repair
------------------

The wires of every net whose pins changed are removed, the incremental global route gives them new
guides, and the detailed router routes them. It also reroutes some neighbours. The two repair rounds
follow the release's stages with the release cells locked: hold under the shift constraints, then
setup under the functional ones. The functional round keeps 0.25 ns of setup slack in hand instead
of the release's 0.05 ns, because sign-off's extraction read the new paths 0.12 to 0.14 ns slower
than the router's in runs eco-01a and eco-01b (run record eco-01).

Results
-------

Figures of run eco-01, from ``make eco-report`` and the sign-off command's slack, electrical,
frozen, routing and placement checks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 2,074, 604, 0, 0 (fill left out)
   * - nets added, removed, with other pins, routed again
     - 2,074, 626, 794, 1,230
   * - setup, sign-off, worst of both modes and three corners
     - +0.193 ns
   * - hold, sign-off, worst of both modes and three corners
     - +0.055 ns
   * - router violations, antenna nets
     - 0, 0
   * - sign-off frozen check
     - 7 of 7 items, with the new registers, the clock branch and the removed cells listed
   * - final netlist against the patched synthesis
     - equal, register by register in functional mode (``make eco-equivalence``)
   * - scan chains of ``clk_core``
     - 2,477 to 2,478 registers, shift bench passing on all eight chains

The whole sign-off of release 1.1 from a clean clone (run signoff-07) then gave SIGNOFF PASS
with 30 checks, the same slack and change counts, 92.91 mW at the workload against 92.42 mW for
release 1.0, 7.862 Gb/s, and a static IR drop of 0.078% on VDD and 0.109% on VSS. Its rtl check
rests 3 of 50,125 compare points on random cycles, ``u_bufmgr.room_ok`` among them. The tool
layer's equivalence check proves that point: ``make eco-equivalence-rtl`` proves the patched
synthesis equal to the patched RTL (26 s), and ``make eco-equivalence`` the final netlist equal
to the patched synthesis.

Targets
-------

The ECO's own targets are goals of its sign-off configuration, on the figures of the sign-off
command's frozen check. Each bound comes from what the stages may do:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - eco-01
   * - ``cells_added``
     - 2,200 at most
     - 1,573 cells of the edit list (1,512 gates of the copied cones and 61 registers), 9 inverters
       of the clock branch, and up to 40% of the copied gates again for the repair, which may
       rebuild the cones for the layout's wires
     - 2,074
   * - ``cells_moved``
     - 0
     - every release cell is locked through each legalization and repair
     - 0
   * - ``nets_rerouted``
     - 4,450 at most
     - new nets, at most one for each added cell (2,200), the 626 nets of the old cone, the 794
       release nets with other pins, and as many again of their neighbours, which the detailed
       router may lay anew to make room (4,414 in all)
     - 3,930

In eco-01 the 3,930 rerouted nets are 2,074 new, 626 removed and 1,230 release nets whose wires
changed (794 with other pins and 436 neighbours), as ``make eco-report`` also counts them. The
frozen check counts 626 cells removed where the comparison counts 604 without fill.

Frozen layers
-------------

The configuration holds the outline, ports, pins and their order, the placement of every release
cell and the clock tree, each change listed with its reason, and the wires, vias and fill of
TopMetal1 and TopVia1, which carry only the power grid's straps and their vias. Metal1 to Metal5
carry both the grid and signal wires, so they cannot be frozen whole; the ECO routes only signal
nets on them and leaves the special nets of the grid as they were.
