Hand-off views
==============

DSRX goes to the chip as one flat hard block with its L outline, the OFDM modulator sitting in the
north-east notch. ``make handoff`` writes every view of release 1.1 from its final layout, the ECO
layout (``build/eco/flow/6_final.*``, made by ``make eco-layout``), into ``build/handoff`` and checks
them, and the README lists them. ``make handoff-1.0`` writes those of release 1.0 from
``build/flow/6_final.*`` into ``build/handoff_1.0``. Nothing in either changes a layout. The figures
below come from run handoff-01, on release 1.0; the integration notes give what release 1.1 changed.

Every pin's layer, edge and position is in the Pin table note, generated from the final DEF.

Netlists
--------

Two netlists of the final layout are handed over. The timing netlist ``dsrx.v`` holds the logic only,
without fill and decap cells, and ``make handoff`` refuses it if one of them is in it. It goes with the
SPEF files and the timing models. The LVS netlist ``dsrx_lvs.v`` holds every cell of the layout, the
decap and fill cells included, with the supply connections of every cell, and goes with the GDS. Its
decap cells must number exactly those of the final DEF.

Corners and parasitics
----------------------

Sign-off times the slow corner on maximum RC and the fast corner on minimum RC, which it makes from
one extraction with the flow's nominal rules by scaling capacitance by 1.12 and 0.88 and keeping the
resistance. The hand-off SPEF files are made the same way, from a copy of the rules with the
capacitance columns scaled, and match sign-off's own files in total capacitance and resistance
(run handoff-01). They count the kit's via resistance of 20 ohm a cut on Via1 to Via4. The
router's own extraction, which ``make clock-report`` reads, is nominal and counts about 2 ohm a via.
On the same layout it gives a ``clk_core`` insertion delay of 2.304 ns at slow, where the hand-off
SPEF gives 2.603 ns (limit 3.0 ns).

Constraints
-----------

The hand-off SDC files keep the clock, mode, derate, port and exception sections of the committed
constraints with their written reasons. They source nothing and name no tool's installation. Where
the committed constraints take the port budgets from the mean clock arrival at the registers
(``at_mean_arrival``), the hand-off files hold numbers: the early and late arrival of the register
nearest that mean, measured on the final layout at each corner. The corner is chosen by setting
``dsrx_corner`` to ``slow`` or ``fast`` before the file is read.

.. list-table:: Reference latency, ns from the clock port edge (run handoff-01)
   :header-rows: 1

   * - mode
     - corner
     - reference register
     - early
     - late
     - mean of the registers
   * - ``func`` (``clk_core``)
     - slow
     - ``u_reorder.rdesc_write_data[24]$_DFFE_PN0P_``
     - 2.334
     - 2.654
     - 2.494
   * - ``func`` (``clk_core``)
     - fast
     - ``u_queue.u_ofdm_engine.link_append_valid$_DFFE_PN0P_``
     - 1.038
     - 1.194
     - 1.116
   * - ``shift`` (``scan_clk``)
     - slow
     - ``u_reorder.s2_cells[2]$_DFF_PN0_``
     - 3.239
     - 3.658
     - 3.334
   * - ``shift`` (``scan_clk``)
     - fast
     - ``u_bufmgr.u_payload_fifo.storage[18][24]$_DFFE_PP_``
     - 1.231
     - 1.405
     - 1.292

An input budget counts from the late arrival for setup and the early one for hold, and an output
budget the other way round, as the timer applies a reference pin. The OFDM and SC-QAM budgets count
from the forwarded clocks at their own pins, so they need no number. With a reference pin the timer
also credits the clock path that an output's launch register shares with it. A number carries no
such credit, so the hand-off outputs are tighter than the committed constraints by that credit, up
to 0.171 ns in ``func`` and 0.335 ns in ``shift`` at slow. Every hand-off check still has positive
slack, and the inputs time exactly as under the committed constraints.

Shift-mode model
----------------

The block is handed over with a shift model at both corners. The chip times its scan chains
through the block's scan ports in shift mode, and there the forwarded clock ports carry
``scan_clk`` to the neighbours, which only the shift model describes (arcs from ``scan_clk`` to
``ofdm_clk`` and ``scq_clk``). The functional model holds ``scan_mode`` and ``scan_en`` at 0 and
cannot stand in for it.

Known limits
------------

- The functional models have no arc from ``clk_core`` to the forwarded clocks ``ofdm_clk`` and
  ``scq_clk``, because the model writer gives none to an output that a clock drives. Their
  insertion delay is in the clock reports (2.772 and 2.735 ns at slow, 1.230 and 1.184 ns at fast,
  from the ``clk_core`` port), and the chip has to define them as generated clocks at the block's
  pins with that latency. The scan outputs have no arc in ``func`` either, since they are held at 0
  outside scan mode.
- The OFDM pins stand 0.5 um inside the notch edges, so the modulator's wires must reach 0.5 um
  into the block's outline on Metal2 (notch floor) or Metal3 (notch side). The LEF keeps that way
  free of obstructions, 0.21 um to each side.
