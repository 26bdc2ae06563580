handoff-01: hand-off views of the final layout
==============================================

We wrote the hand-off views of the frozen design from its final layout, the rebuild of route-07
made by ``make backend`` at commit 1db7545 (``build/flow/6_final.def``, sha256 928e7b892658). The
layout was not changed. The views were made and checked by::

    make test-handoff        # runs make handoff first

The run started at commit d763ee2, and the hand-off SDC files name a6731b7, which only adds the
tool notes and was committed while the run went on. It took 7 min 39 s on 4 threads. The
Hand-off views note lists the views and how each is made.

Parasitics
----------

The sign-off command extracts the final DEF once in OpenROAD with the flow's nominal IHP rules and
writes its corners by scaling capacitance: its own SPEF headers read ``*C_UNIT 1.12 PF`` at slow
and ``*C_UNIT 0.88 PF`` at fast, with ``*R_UNIT 1 OHM``. We make the two corners from a copy of the
rules with the coupling and fringe columns scaled alike, and extract in OpenROAD from the DEF. The
router's own extraction of the same layout was far from sign-off's, because it counts about 2 ohm a
via where the kit's LEF gives 20 ohm. The sign-off slack run (``signoff run signoff/dsrx.toml
--only slack -j 4 --out build/signoff/handoff_slack``, 42 of 42 items, setup +0.319 ns, hold
+0.055 ns) gave the files to compare with (``scripts/spef_totals.py``):

.. list-table::
   :header-rows: 1

   * - extraction
     - nets
     - capacitance (pF)
     - resistance (kohm)
   * - sign-off, slow (maximum RC)
     - 92,904
     - 848.449
     - 16,541.6
   * - hand-off ``dsrx_slow_rcmax.spef``
     - 92,904
     - 848.449
     - 16,541.6
   * - sign-off, fast (minimum RC)
     - 92,904
     - 666.638
     - 16,541.6
   * - hand-off ``dsrx_fast_rcmin.spef``
     - 92,904
     - 666.638
     - 16,541.6
   * - the router's extraction, nominal (``6_final.spef``)
     - 92,904
     - 777.203
     - 3,768.3
   * - sign-off, typical (nominal)
     - 92,904
     - 757.543
     - 16,541.6

The net-by-net capacitance ratio of each hand-off file to sign-off's has a median of 1.0000. 28
drivers have no parasitics in either extraction: unused read data outputs of ``u_link``,
``u_session`` and ``u_rdesc``, whose nets have no wire. ``make handoff`` holds the two hand-off
files to each other (capacitance 0.88 / 1.12 of the slow file, resistance equal), not to sign-off's.

Reference latency
-----------------

``flow/latency.tcl`` reads the committed SDC with the sign-off helper, one session a mode and
corner, with that corner's SPEF loaded before the constraints. It writes the early and late
arrival of the register that ``at_mean_arrival`` picks, and the mean over the registers:

::

    func  slow  clk_core  u_reorder.rdesc_write_data[24]$_DFFE_PN0P_/CLK             2.3339 2.6537 2.4938
    func  fast  clk_core  u_queue.u_ofdm_engine.link_append_valid$_DFFE_PN0P_/CLK    1.0381 1.1943 1.1162
    shift slow  scan_clk  u_reorder.s2_cells[2]$_DFF_PN0_/CLK                         3.2388 3.6576 3.3344
    shift fast  scan_clk  u_bufmgr.u_payload_fifo.storage[18][24]$_DFFE_PP_/CLK      1.2309 1.4053 1.2923

In sign-off's own session the helper picked ``u_config.reply_word[0][17]$_DFFE_PP_/CLK`` at slow.
Its arrival in our session was 2.3349:2.6549 ns, 1 ps from the register that we use.

The clock reports on the hand-off SPEF (``build/handoff/clock_*.txt``) give the insertion delays
for the integration notes:

.. list-table::
   :header-rows: 1

   * - figure
     - slow, maximum RC
     - fast, minimum RC
     - route-07 report, slow (router's extraction)
   * - ``clk_core`` insertion (latest register)
     - 2.603 ns
     - 1.181 ns
     - 2.304 ns
   * - ``clk_d2`` / ``clk_d4`` insertion
     - 2.530 / 2.514 ns
     - 1.133 / 1.124 ns
     - 2.280 / 2.272 ns
   * - skew within ``clk_core`` / ``clk_d2`` / ``clk_d4``
     - 0.154 / 0.016 / 0.061 ns
     - 0.103 / 0.015 / 0.060 ns
     - 0.116 / 0.011 / 0.027 ns
   * - coincident-edge skew to ``clk_d2`` / ``clk_d4``
     - 0.089 / 0.150 ns
     - 0.062 / 0.116 ns
     - 0.092 / 0.084 ns
   * - ``ofdm_clk`` / ``scq_clk`` at the pin
     - 2.772 / 2.735 ns
     - 1.230 / 1.184 ns
     - 2.515 / 2.521 ns

Every clock target of the specification still passes on the sign-off parasitics. The README's
clock figures come from the router's extraction and read lower.

Hand-off constraints against the committed ones
-----------------------------------------------

``scripts/handoff_sdc.py`` writes each mode's SDC with the latencies as numbers. Each mode and
corner was then timed port by port twice, under the committed SDC and under the hand-off SDC
(``scripts/compare_ports.py``):

::

    PORT SLACK func_slow: 282 ports, widest change -0.0003 ns on inputs and -0.1705 ns on outputs, worst hand-off slack 0.2676 ns
    PORT SLACK func_fast: 282 ports, widest change +0.0004 ns on inputs and -0.0761 ns on outputs, worst hand-off slack 0.0476 ns
    PORT SLACK shift_slow: 284 ports, widest change -0.0005 ns on inputs and -0.3351 ns on outputs, worst hand-off slack 0.1969 ns
    PORT SLACK shift_fast: 284 ports, widest change +0.0003 ns on inputs and -0.1205 ns on outputs, worst hand-off slack 0.0061 ns

Inputs time the same to 0.5 ps, the rounding of the written latencies. Outputs lose the clock
reconvergence credit that the timer gives a reference pin for the clock path shared by the launch
register and the reference register (0.170 ns in the path of ``rsp_tvalid`` at slow). The numbers
cannot carry that credit, so the hand-off output budgets are tighter and never looser. The
tightest is shift-mode hold at fast, 0.006 ns.

LEF read-back
-------------

The router's abstract is a box whose merged obstructions cover the notch on every layer and the
OFDM pins, which stand 0.5 um inside the notch edges. ``scripts/handoff_lef.py`` cuts the notch out
of every layer, adds the L as an ``OVERLAP`` polygon and opens a way from each notch pin to its
edge, 0.21 um clear on each side (the Metal2 and Metal3 spacing for a parallel run under 1 um).
``scripts/check_lef.py`` read it back:

::

    PASS size 2648.16 x 2392.74 (die 2648.16 x 2392.74)
    PASS outline: 1 OVERLAP shape(s), corners (0, 0) (0, 2392.74) (1588.8, 2392.74) (1588.8, 1315.44) (2648.16, 1315.44) (2648.16, 0) against the die's 6
    PASS notch (1588.8, 1315.44) to (2648.16, 2392.74)
    PASS obstructions Metal1: 22 rectangles, 0 reaching into the notch
    PASS obstructions Metal2: 4026 rectangles, 0 reaching into the notch
    PASS obstructions Metal3: 5930 rectangles, 0 reaching into the notch
    PASS obstructions Metal4: 7171 rectangles, 0 reaching into the notch
    PASS obstructions Metal5: 5440 rectangles, 0 reaching into the notch
    PASS obstructions TopMetal1: 19 rectangles, 0 reaching into the notch
    PASS signal pins 285 against 285 netlist ports
    PASS pin directions against the netlist: 0 differ
    PASS supply pins VDD (35 shapes) VSS (35 shapes)
    PASS signal pin shapes against the DEF: 0 differ
    PASS notch pins open to the notch on their layer, 0.21 um clear on each side: 78 of 78
    PASS ways to the notch pins free of other metal in the exact shapes: 78 of 78
    LEF CHECK PASS

Before the cut, the same check on the router's abstract failed on the outline and on every layer
(61 Metal2 rectangles reaching into the notch, 0 of 78 notch pins open). With a clearance of
0.6 um, the widest Metal2 spacing, three ways (``ofdm_data[7]``, ``[19]`` and ``[28]``) cross
another net's wire 0.275 um from the pin, which is why the way is opened at 0.21 um. In a fresh
OpenROAD session, ``read_lef`` of the technology LEF and ``dsrx.lef`` read the macro as
2648.16 x 2392.74 um with 287 pins, the same obstruction counts by layer and one ``OVERLAP``
polygon, without a warning (a one-off run, not part of ``make handoff``).

Timing models and netlist
-------------------------

``scripts/check_liberty.py`` holds each model to the netlist's 285 ports. The functional models
have no arc to ``ofdm_clk`` and ``scq_clk``, which a clock drives, nor to the scan outputs, which
are held at 0 outside scan mode. These ten outputs are listed as known in the Makefile, and any
other output without an arc fails the check. The shift models have arcs to every output, including
``scan_clk`` to both forwarded clocks. The netlist holds 92,297 instances of 61 masters, no fill
and no decap cell.

Checks seen failing
-------------------

``make test-handoff`` gives each check a bad input and expects it to fail: the router's own
abstract, the hand-off LEF with one Metal2 obstruction moved 1 um into the notch
(``tests/cases/lef_into_notch.py``), the ways checked at 0.6 um, the netlist with a fill cell,
the slow SPEF against itself, a constraint line with ``mean_clock_arrival``, latencies 0.1 ns late
(83 port faults), the functional model without its list of known outputs, and a pin table with one
coordinate changed. All failed as expected.

Not checked
-----------

- The functional models' missing arcs to the forwarded clocks are a listed miss. No way was found
  to make the model writer give them, so their latency goes to the chip as numbers.
- The timing models were not compared with flat timing of the block, and were not read by another
  timer.
- The hand-off SDC files were read only by the router's timer. Its port slack under the committed
  SDC differs from sign-off's OpenROAD timer on some ports (output setup of ``s_axis_tready`` at
  slow: 2.197 ns here, 2.356 ns in sign-off), which was not followed up.
- No chip-level floorplan or route was tried with the LEF. The GDS was copied, not compared with
  the LEF, and its pin labels were not checked.
- The netlist was not proved equal to the RTL here, and this run held no whole sign-off of the
  rebuilt layout, only its slack check.
