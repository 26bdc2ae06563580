route-05 and route-06: the queue guard, and a shift-mode hold ECO
=================================================================

route-05 is the layout of commit 9175558, which adds the room guard of the reorder unit's
descriptor queue. It was built by ``make backend`` in 4 minutes 56 s. Synthesis gave 77,377
cells (``build/synth/cells.rpt``; the reorder unit grew from 16,735 to 17,110), and the flow's
extracted timing met every clock in functional mode (``clk_core`` +0.18 ns setup at the slow
corner). The whole sign-off run on it failed the slack check in shift mode::

    FAIL  slack        39 of 42 items passed, 492 s
            fail hold/shift/slow_1p08V_125C: -0.12396 ns (at least 0), u_scq_release.rate[8][13]$_DFF_PN0_/Q
                 to u_config.reply_data[13]$_DFFE_PN0P_/D; 3 of 34048 endpoints miss
            fail hold/shift/typ_1p20V_25C: -0.11281 ns ...; 4 of 34048 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.07701 ns ...; 4 of 34048 endpoints miss

In shift mode ``scan_clk`` reaches the ``clk_d4`` tree through its mux alone, while the core
tree also carries the matched delay of the core branch, so d4-to-core paths lose about 0.4 ns of
hold. The shift-mode repair at the tree stage (4_2_shift) padded these paths, with +0.16 ns of
hold left at the slow corner, but the repair on extracted wires under the functional constraints
(5_route) took part of that padding back on the configuration read path of ``RATE``, which has
little setup slack.

We stopped that run and added two scripted ECO stages on the routed database:

- 5_2_eco repairs shift-mode hold on extracted wires under the shift constraints. Only ends that
  miss are padded, and only with the smallest delay cells.
- 5_3_eco repairs functional setup on extracted wires without removing buffers or downsizing
  cells, so the padding stays.

.. list-table::
   :header-rows: 1

   * - try
     - padding
     - shift hold, slow (flow)
     - ``clk_core`` setup, slow (flow)
   * - route-05, no ECO
     - none
     - -0.116 ns
     - +0.180 ns
   * - every end below 0.05 ns, every delay cell
     - 197 cells
     - +0.102 ns
     - -0.130 ns
   * - every end below 0.05 ns, smallest cells
     - 261 cells
     - +0.102 ns
     - -0.100 ns
   * - route-06: missing ends only, smallest cells, then setup ECO
     - 11 cells
     - +0.058 ns
     - +0.180 ns

route-06 (commit 250ebb5) is the layout of the last row. The sign-off run on it is signoff-04.
The route-05 run had passed every other check it reached before it was stopped (bench, coverage,
gate-level runs, mutants, power, IR, LVS and the timing group but slack); DRC and the RTL check
had not finished.
