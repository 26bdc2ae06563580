route-07: the design at 24 channels
===================================

The sizing rule sets ``NUM_CHANNELS`` to the value within 24 to 32 that comes nearest 32,000
cells. Both ends were far above it in synth-02 (77,371 cells at 32 and 74,429 at 24), and we had
kept 32 for the extra SC-QAM channels. We now apply the rule as written: the block is built with
24 channels, SC-QAM channels 0 to 21 and OFDM channels 30 and 31.

The unit benches were moved to 24 (each still runs at 25 to 32 with a parameter override), and
the bench and reference model were rewritten to derive the existing channels from one constant.
Neither found a design fault. Reading the units at 24 showed that the buffer manager and reorder
unit still held per-channel arrays of 32 entries (quota, held cells, timeout, drop and loss
counters). Nothing writes or reads the entries of channel numbers 22 to 29, but synthesis keeps
every register, so 496 registers and their muxes stayed in the netlist. In the first 24-channel
run (route-07a, commit c5f58fa's RTL) one mutant of the all draw sat in that state (32, bit 9 of
the loss counter of channel number 29, stuck at 1): the register of a channel that does not
exist reads 0 at the bus, so no bench can see it, and the proof of equivalence did not finish.
The mutant check then stood at 25 of 30 against 26. With the arrays built only for existing
channels (5a36aec) the netlist lost 2,612 cells and that mutant is no longer drawn there.

.. list-table::
   :header-rows: 1

   * - figure
     - route-06 (32 channels)
     - route-07a (24, arrays of 32)
     - route-07 (24, built channels only)
   * - cells after synthesis (flow / sign-off count)
     - 77,387 / 77,377
     - 74,817 / 74,807
     - 72,205 / 72,195
   * - registers
     - 16,697
     - 16,241
     - 15,745
   * - die
     - 2,697.6 x 2,438.1 um
     - 2,672.6 x 2,415.4 um
     - 2,648.2 x 2,392.7 um
   * - utilization after placement
     - 55.0%
     - 55.0%
     - 55.1%
   * - setup / hold after the ECO stages (flow, slow and fast)
     - not recorded
     - +0.283 / +0.061 ns
     - +0.285 / +0.052 ns
   * - setup / hold, sign-off
     - +0.218 / +0.074 ns
     - not run
     - +0.319 / +0.055 ns
   * - insertion delay clk_core, slow / fast
     - 2.370 / 1.046 ns
     - 1.970 / 0.866 ns
     - 2.304 / 1.047 ns
   * - skew within clk_core, slow / fast
     - 0.136 / 0.088 ns
     - 0.144 / 0.090 ns
     - 0.116 / 0.099 ns
   * - coincident-edge skew to clk_d2 / clk_d4, slow
     - 0.111 / 0.133 ns
     - 0.084 / 0.107 ns
     - 0.092 / 0.084 ns

The hold figure is the worst of both modes (shift mode after its ECO stage). Global route had no
overflow and detailed routing no violation in either 24-channel run. The physical checks of the
sign-off command on route-07a (every check but the function group, power and IR, which needed the
24-channel bench) all passed, DRC and LVS included; its IR check failed only because the bench
of that moment still expected 32 channels. The whole sign-off of route-07 is signoff-05.

The first whole sign-off of route-07 stopped at its IR check: the feed points of the assumed chip
mesh in ``signoff/dsrx_power.toml`` were still those of route-06, and on the smaller die one of
them lay on no VSS wire. The points are written from the final DEF by
``scripts/power_sources.py``, but nothing held the committed file to the layout. ``make
power-sources`` now rewrites it, and ``make check-power-sources``, a prerequisite of ``make
signoff``, fails when it does not match the final DEF (seen failing on the route-06 points).

The cell count stays far above the plan. Most of the size is in the payload FIFO, the queue
engines and the per-cell and per-slot state, which do not scale with the channel count.
