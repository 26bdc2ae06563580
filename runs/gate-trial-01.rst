gate-trial-01: clock gate budget on a trial placement
=====================================================

Release 1.2 replaces load multiplexers with clock gates where the clock targets allow. A gate
with a buffer level behind it was expected to add 0.5 to 0.8 ns to its registers at the slow
corner, against 0.29 ns of insertion headroom in release 1.1. Before any group was gated for the
release, we built a trial netlist with a representative set of ``clk_core`` groups, placed it,
built its clock tree and routed it, and measured the tree with the gates in it. We tried two
arrangements of the gates:

- one gate for every 4 registers of a group, all with the group's enable, each gate driving its
  registers with no buffer, and taken by the tree builder as one of its leaves
- one gate for each group, with a clock tree of its own behind it (buffer levels)

The gated groups were the request queue entries and reply buffer of the configuration unit, the
ordered descriptor queue of the reorder unit (head and fill fields as two groups), and the
payload FIFO storage, 4,368 registers in all.

The trial
---------

The RTL is an earlier form of commit de49d9c with the same gates, in which the payload FIFO
was gated by default, plus the buffer manager's connection of ``scan_en`` to the payload FIFO.
That connection was applied to a copy in the build folder only, because the buffer manager is
being changed for the depth cuts. In the committed RTL the buffer manager must also set the
FIFO's ``GATE_BITS`` to 4. The depth cuts are not in
the trial: the payload FIFO has its 32 entries. A second copy set ``GATE_BITS`` to 128, one gate
for each group. The reference is the ungated RTL of commit 5ec3e0d.

Each netlist was synthesized by ``tools/synth.tcl`` (as ``make synth``), then run through
``make backend`` and ``make handoff-clocks`` with its own ``FLOW_DIR``. The outline was derived
at 53% from each netlist by ``flow/floorplan.tcl`` and used in place of the fixed outline through
an environment variable added to that script for the trial and not committed. The tree stage
scripts were those of commit 7598dfc, in which a gate of at most 5 registers is a leaf of the tree
above it and a larger gate gets its own tree, built before the trunk. The one-gate-per-group
netlist was also built once with the tree stage of commit 5ec3e0d, where every gate's tree is
built in the same call as the trunk.

::

    FLOORPLAN_DERIVED=1 make backend handoff-clocks FLOW_DIR=build/g4/flow BACKEND_DIR=build/g4/backend \
        FLOW_NETLIST=build/g4/synth/dsrx.v HANDOFF_DIR=build/g4/handoff HANDOFF_WORK=build/g4/handoff_work

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - no gates
     - 4 registers a gate
     - one gate a group
   * - cells after synthesis
     - 72,846
     - 65,024
     - 63,615
   * - cell area after synthesis (um2)
     - 1,286,480
     - 1,244,244
     - 1,209,184
   * - ``sg13g2_slgcp_1``
     - 0
     - 1,120
     - 96
   * - ``sg13g2_a22oi_1`` / ``sg13g2_inv_1``
     - 17,541 / 12,835
     - 14,529 / 10,089
     - 14,621 / 10,067
   * - derived die (um)
     - 2,654.40 x 2,396.52
     - 2,634.24 x 2,381.40
     - 2,616.48 x 2,362.50
   * - cells after finishing (fill and taps left out)
     - 94,001
     - 85,777
     - 85,817
   * - cell area after finishing (um2)
     - 1,675,617
     - 1,637,567
     - 1,669,887

The 4-register gates cost 30.8 um2 each, 34,546 um2 in all, and saved 42,236 um2 of cells at
synthesis: 28,470 in the buffer manager (2,240 payload FIFO bits), 13,874 in the configuration
unit (1,456 bits) and 3,121 in the reorder unit (672 bits), where the entry's data multiplexer
stays because four sources write it. The finished layout kept 38,050 um2 of that. One gate a
group saved more at synthesis, but the buffers behind its gates and the delay cells that matched
the trees (58,000 um2 more buffers than with 4-register gates) left it only 5,730 um2 below the
ungated layout.

Clock tree
----------

At the tree stage (placement estimates from the extraction rules, ``scripts/clock_report.tcl``),
``clk_core``, in ns:

.. list-table::
   :header-rows: 1

   * - arrangement
     - slow min / mean / max
     - slow skew
     - fast min / max
     - coincident edges, slow (d2 / d4)
     - verdict
   * - no gates
     - 2.063 / 2.139 / 2.192
     - 0.129
     - 0.879 / 0.961
     - 0.106 / 0.098
     - pass
   * - 4 registers a gate, gates as leaves
     - 2.044 / 2.122 / 2.191
     - 0.147
     - 0.884 / 0.966
     - 0.130 / 0.093
     - pass
   * - one gate a group, built with the trunk
     - 2.032 / 2.312 / 2.907
     - 0.875
     - 0.858 / 1.249
     - 0.612 / 0.623
     - fail (skew)
   * - one gate a group, built before the trunk
     - 2.616 / 2.699 / 2.756
     - 0.139
     - 1.107 / 1.202
     - 0.087 / 0.087
     - pass, 0.244 ns left

With one gate a group built with the trunk, the gates' clock pins saw the edge at 2.023 to 2.092 ns
(slow), and the registers behind the gate and its buffer levels at 2.473 to 2.907 ns, on average
0.70 ns after the ungated registers (2.768 against 2.063 ns). Built first, the gated trees were
matched by delaying the whole trunk, and the divided trees then needed 0.65 to 0.84 ns of delay
cells to follow it. The insertion rose by 0.56 ns over the ungated tree at the tree stage, and
routed it was 2.935 ns at slow (maximum RC), 0.603 ns over the ungated layout's 2.332 ns and
0.065 ns under the limit. Release 1.1's own tree (2.712 ns after the ECO) would pass 3.0 ns by
that step.

With 4 registers a gate, the builder took each gate as a leaf and started it earlier by its own
delay, and the tree came out as without gates. The three layouts routed and extracted as
sign-off extracts (``make handoff-clocks``, maximum RC at slow, minimum at fast):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - no gates: min / max, skew
     - 4 registers a gate: min / max, skew
     - one gate a group, built first
   * - ``clk_core`` slow
     - 2.175 / 2.332, 0.157
     - 2.105 / 2.280, 0.175
     - 2.722 / 2.935, 0.213
   * - ``clk_d2`` slow
     - 2.165 / 2.207, 0.042
     - 2.227 / 2.254, 0.027
     - 2.797 / 2.826, 0.028
   * - ``clk_d4`` slow
     - 2.237 / 2.275, 0.038
     - 2.204 / 2.250, 0.046
     - 2.752 / 2.812, 0.060
   * - coincident edges slow, d2 / d4
     - 0.167 / 0.100
     - 0.149 / 0.145
     - 0.137 / 0.183
   * - ``clk_core`` fast
     - 0.870 / 0.991, 0.120
     - 0.884 / 0.975, 0.091
     - 1.101 / 1.268, 0.167
   * - ``clk_d2`` fast
     - 0.893 / 0.931, 0.038
     - 0.959 / 0.981, 0.022
     - 1.148 / 1.167, 0.018
   * - ``clk_d4`` fast
     - 0.923 / 0.957, 0.033
     - 0.942 / 0.977, 0.035
     - 1.136 / 1.186, 0.050
   * - coincident edges fast, d2 / d4
     - 0.098 / 0.086
     - 0.097 / 0.092
     - 0.120 / 0.133

Insertion counts from the ``clk_core`` port, so it includes the input, the scan mux and the
matched delay. Every ``clk_core`` register of the tree lies within 0.175 ns of every other, so the
port registers are within 0.1 ns of the mean arrival.

Gates and enables
-----------------

Measured on the routed trial with the same parasitics (``clk_core``, 1,120 gates, 4,368 gated
registers; typical corner on the router's extraction and, in brackets, on the maximum-RC one,
since the flow writes no typical extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - gate delay, clock to gated clock (ns)
     - 0.154 to 0.278
     - 0.100 to 0.175
     - 0.067 to 0.109
   * - mean arrival, gated / ungated registers (ns)
     - 2.182 / 2.198
     - 1.330 / 1.335
     - 0.925 / 0.931
   * - largest clock-pin slew, gated / ungated (ns)
     - 0.202 / 0.156
     - 0.130 (0.134) / 0.091 (0.101)
     - 0.080 / 0.056
   * - worst enable setup slack, clock-gating check (ns)
     - 1.46
     - 4.01
     - 5.43
   * - worst enable hold slack (ns)
     - 0.89
     - 0.53
     - 0.29

The largest slew at a gated clock pin is 0.130 ns at typical against the limit of 0.150 ns. A
gate of 4 registers is therefore as large as this cell allows with margin. Setup and hold of the
finished layouts, on the router's extraction: +0.258 / +0.077 ns without gates, +0.297 / +0.077 ns
with them.

The release netlist
-------------------

The trial supported more groups, and three were added in commit e314bfe: the configuration unit's
executed command (59 bits) and the reorder unit's per-channel timeout (12 bits) and drop and loss
counters (32 bits), 1,399 gates in all with the buffer manager's connection applied as above. The
same commit opens the gates of a group with a reset while reset is asserted, because the reorder
unit bench found the timeout's reset value lost in simulation (a reset low from time zero has no
edge, and the gate passed none either).

The first run of this netlist broke the pattern. The ordered queue's head gates had been placed up
to 290 um from their registers, because the placer does not weigh the gated clock net. Their edges
reached 0.360 ns at slow, and the builder delayed the whole ``clk_core`` tree to match them:

::

    clk_core: 1399 gates, gate delay 0.161 to 0.375 ns, gated clock-pin slew up to 0.360 ns
    clk_core   12396    2.509    2.636    2.708    0.199     2.868

Commit 5bacb18 moves every leaf gate to the middle of its registers before the tree is built. The
same netlist then gave:

::

    clk_core   12396    2.268    2.333    2.425    0.156     2.566
    clk_core: 1399 gates, gate delay 0.158 to 0.262 ns, gated clock-pin slew up to 0.182 ns
      gated      5483 leaves  min 2.268  mean 2.318  max 2.382 ns
      ungated    6913 leaves  min 2.284  mean 2.344  max 2.425 ns

.. list-table::
   :header-rows: 1

   * - figure
     - no gates
     - release netlist, gates moved
   * - cells after synthesis
     - 72,846
     - 62,504
   * - cell area after synthesis (um2)
     - 1,286,480
     - 1,229,454
   * - ``sg13g2_slgcp_1`` / ``sg13g2_a22oi_1`` / ``sg13g2_inv_1``
     - 0 / 17,541 / 12,835
     - 1,399 / 13,631 / 8,824
   * - derived die (um)
     - 2,654.40 x 2,396.52
     - 2,626.08 x 2,373.84
   * - cells / cell area after finishing
     - 94,001 / 1,675,617 um2
     - 83,163 / 1,626,410 um2
   * - setup / hold after finishing (router's extraction)
     - +0.258 / +0.077 ns
     - +0.259 / +0.076 ns
   * - ``clk_core`` slow: min / max, skew
     - 2.175 / 2.332, 0.157
     - 2.268 / 2.425, 0.156
   * - ``clk_d2`` / ``clk_d4`` slow: max, skew
     - 2.207, 0.042 / 2.275, 0.038
     - 2.333, 0.051 / 2.313, 0.042
   * - coincident edges slow, d2 / d4
     - 0.167 / 0.100
     - 0.142 / 0.154
   * - ``clk_core`` fast: min / max, skew
     - 0.870 / 0.991, 0.120
     - 0.943 / 1.078, 0.135
   * - ``clk_d2`` / ``clk_d4`` fast: max, skew
     - 0.931, 0.038 / 0.957, 0.033
     - 1.017, 0.047 / 0.989, 0.032
   * - coincident edges fast, d2 / d4
     - 0.098 / 0.086
     - 0.109 / 0.121
   * - gated clock-pin slew, slow / typical / fast
     -
     - 0.182 / 0.116 (0.121) / 0.073 ns
   * - gate delay, slow / typical / fast
     -
     - 0.158-0.262 / 0.102-0.163 / 0.067-0.105 ns
   * - worst enable setup / hold slack
     -
     - 1.41 ns (slow) / 0.29 ns (fast)

The insertion of 2.425 ns is 0.09 ns over the ungated layout's and 0.575 ns under the limit.

Decision
--------

The release gates register groups with one ``sg13g2_slgcp_1`` for every 4 registers, each gate a
leaf of the tree, placed in the middle of its registers. Every clock target held at both corners
on the routed trial and on the release netlist, with the insertion at least 0.575 ns under the
limit and every skew under 0.2 ns. One gate a group with a buffer level does not fit: built with
the trunk it breaks the skew limit, and built first it takes 0.6 ns of insertion, more than
release 1.1 has.

Checks run
----------

On the committed RTL (commit e314bfe), where the payload FIFO keeps its multiplexer, ``make
synth`` gives 67,474 cells with 823 gates and 1,257,755 um2 of cells, and:

- ``make equivalence`` (the synthesized netlist against the RTL): exit 0
- ``make unit`` and ``make test-unit-overflow``: pass
- ``make bench-fill test-bench-fill``: pass, with the request queue and reply buffer overflow
  cases rewritten for the gated arrays
- ``signoff run signoff/dsrx.toml --only lock,design,bench``: pass, 16 of 16 bench runs

On the same RTL with the buffer manager's connection (the release netlist above):

- ``signoff run ... --only design,bench`` from a copy of the configuration that names the copied
  RTL: pass, 16 of 16

On that netlist and on the first trial netlist:
- ``make equivalence NETLIST=.../3_place.v``: both jobs exit 0 for each netlist
- ``make reset-x test-reset-x`` and ``make scan-shift test-scan-shift`` on the placed netlists:
  pass, with every gate enable known from cycle 12 on (1,399 gates) and all eight chains shifting
- ``make phase-timed test-phase-timed`` on the routed layouts: pass at both corners, with 3 to 4
  of the 24 probed leaves behind gates

Not checked
-----------

- The full sign-off was not run on the trial, and the typical-corner slew was read on the router's
  and on the maximum-RC extraction, not on sign-off's typical one.
- The trial has neither the depth cuts nor the release's outline. A shorter payload FIFO gives
  fewer gates, and the tree result above does not depend on the gate count.
- The equivalence check proves the gated RTL against its netlists. A proof of release 1.1's
  ungated RTL against the release netlist (``tools/eqcheck.sh rtl`` with that netlist's synthesis
  stages as hints) ran out of its 900 s budget with no answer (exit 2). The function against
  release 1.1 rests on the unit benches and the locked bench.
- The locked bench's twelve runs took 70 to 79 s in all on the gated RTL, against 34 s on release
  1.1's RTL on the same machine, and sign-off notes that over 40 s slows gatesim and mutants.
- Coverage, mutants and gatesim were not run.
