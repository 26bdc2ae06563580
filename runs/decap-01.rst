decap-01: derived outline and decap cells
=========================================

The flow of release 1.2 on the current netlist (release 1.1's RTL, 72,846 cells after synthesis):
the outline derived at 53% starting utilization instead of the fixed outline of release 1.0, and
decap cells inserted at global route with a reserve of free sites in every row. The floorplan note
gives the outline and the integration notes the decoupling.

Outline
-------

The derivation gives a die of 2,654.40 x 2,396.52 um with a notch of 1,061.76 x 1,081.08 um, 53.0%
at the start and 55.1% after placement. Area sets the width (2,654.40 um). The north macro row
needs 2,218.56 um and does not bind. The bounding box of 6,361,325 um2 lies above the outline goal
of 6,300,000 to 6,340,000 um2, which is release 1.0's outline. The floorplan check passed on the
floorplan and on the placed design. Its test saw release 1.1's outline (2,648.16 x 2,392.74 um)
with the floorplan cut to 80% of its standard-cell area fail on utilization alone (47.2%). With
the netlist uncut the same outline gives 53.2% and passes, since the current netlist is release
1.1's.

Decap cells
-----------

The first build inserted the decap cells as spacer cells. Nothing was repaired after routing in it,
so every decap cell reached the final DEF. Three probes then raised the repair margins on copies
of the flow (routed hold margin 0.15 or 0.09 ns instead of 0.05):

.. list-table::
   :header-rows: 1

   * - probe
     - hold buffers of the routed repair
     - result
   * - decap cells as spacers, margin 0.15 ns
     - 3,067
     - round undone on ``Could not fill gap of 6 sites`` (DPL-0002): only decap cells were there to fill with
   * - the same with the small gaps filled at once
     - 3,067 and 51 in the shift ECO
     - 2,434 decap cells lost, found by ``check-decap``
   * - small gaps filled, margin 0.09 ns
     - 630
     - 459 lost; the same with the decap cells fixed, held untouched, or a reserve every 165 um
   * - decap masters made core cells, decap cells fixed, margin 0.09 ns
     - 428 and 1 in the shift ECO
     - all 126,456 kept to the final DEF, router clean

The repairs place their cells over spacer cells and fill the gaps again, so the flow now fills the
gaps too small for a decap cell at once and makes the decap masters core cells in the layout
database. The build below is the flow of commit 7ed1554.

.. list-table::
   :header-rows: 1

   * - figure
     - decap-01
   * - free sites at global route
     - 913,630
   * - reserve
     - 20,144 sites in 1,259 stretches of 16 sites, 731 rows
   * - decap cells inserted
     - 126,456 (107,610 ``sg13g2_decap_8``, 18,846 ``sg13g2_decap_4``) on 828,654 sites
   * - decap capacitance
     - 4.15 nF
   * - decap cells in the final DEF and in the LVS netlist
     - 126,456
   * - DPL-0002, DPL-0036 or DPL-0037 in a stage log
     - none

Timing
------

Worst slack over both corners, from the stage logs (placement estimates until global route, extracted
wires after):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - clock tree, repaired
     - +0.193
     - +0.100
   * - shift mode, hold repaired
     - +10.287
     - +0.060
   * - global route, repaired
     - +0.195
     - +0.100
   * - shift ECO (shift mode)
     - +10.556
     - +0.069
   * - functional ECO
     - +0.258
     - +0.078
   * - final, extracted
     - +0.258
     - +0.078

Detailed routing left no violation and no antenna fault in any stage.

The sign-off command's slack and electrical checks passed on the final layout (``--only
slack,electrical``): 42 of 42 and 19 of 19 items, setup +0.232 ns and hold +0.052 ns over all modes
and corners. ``make check-decap`` passed, and ``make test-check-decap``, ``make test-check-floorplan``
and the LVS netlist case of ``make test-handoff`` (run by hand, without the rest of that target)
failed on their bad inputs as expected.

The sign-off command's DRC (``--only drc``, the kit's deck without its extra rules and density,
590 rules, M1.b among them) found 0 markers on the final GDS in 33 minutes. With
``fixed_outline`` set to the printed figures, a copy of the floorplan stage wrote the same DEF as the
derived one and the floorplan check passed, and it failed with the width 0.48 um off.

Not run: the whole sign-off (LVS, IR, goals and the rest), ``make handoff`` beyond the two
netlists, and a probe of the committed flow at the largest repair volume (3,067 hold buffers).
