phase-timed-01: timed simulation of the divided clocks on the final layout
==========================================================================

The specification (section "Clocks, resets and modes") requires ``clk_d2`` and ``clk_d4`` to keep
a fixed phase to ``clk_core`` from reset on: each of their rising edges comes with every second or
fourth rising core edge, within the coincident-edge skew limit of 0.6 ns. The benches so far showed
the phase on the RTL and on the netlist without delays. This run shows it on the final netlist with
the delays of the extracted layout, at the slow and the fast corner.

The layout
----------

The final layout of route-07, rebuilt by make in this work tree from commit e6ad774 with the targets
of this run, which change no input of the layout. Nothing of the RTL, constraints or flow has
changed since route-07 (commit 2b575a6). An earlier rebuild from the same sources gave the same
database (the same SHA-256 of ``6_final.odb``) and a clock report that matches the Coincident-edge
skew report figure for figure.

How it runs
-----------

``make phase-timed`` runs three steps for each corner:

1. ``flow/sdf.tcl`` in the place-and-route tool loads the corner's Liberty (cells and SRAMs), the
   final database and the functional constraints. ``flow/extract.tcl`` writes a copy of the flow's
   extraction rules to the build folder with every capacitance scaled (1.12 at slow, 0.88 at fast,
   resistance nominal, as in the sign-off timing), extracts the layout and writes the SPEF. The
   derates are removed, since a simulation gives each arc one delay, and ``write_sdf`` writes the
   corner's delays. ``PHASE_SPEF_slow`` or ``PHASE_SPEF_fast`` points the step at a given SPEF
   instead, such as the hand-off view.
2. ``scripts/phase_leaves.tcl`` picks eight register clock pins from each tree by their static
   arrival at that corner: the earliest, the latest and six spread between them. It writes them
   into an include of the bench.
3. The simulator runs ``tb/phase/phase_timed_tb.sv`` on ``6_final.v`` with the kit's timed cell and
   SRAM models, the max values of the SDF at slow and the min values at fast.

The bench drives ``clk_core`` at 8.138 ns and changes every input on the falling core edge. It
counts core edges at the port and gives each leaf edge to the latest one. For every core edge it
checks:

- every probed core leaf rises exactly once, and in each divided domain either every probed leaf
  rises once or none does;
- each divided leaf edge against every probed core leaf of the same core edge, within 0.6 ns;
- ``clk_d4`` never rises without ``clk_d2``;
- ``clk_d2`` rises every second and ``clk_d4`` every fourth core edge while running. After a reset
  assertion they finish the ``clk_d4`` period under way and then stay low. Both restart on the
  fourth core edge after the first one that follows the release, and every restart must come
  exactly there. A missing or extra edge is a fault.

Each probed leaf's simulated insertion at the first restart must also lie within 0.1 ns of its
static arrival, and a leaf that goes to X after the first restart is a fault.

The cases, in one simulation per corner (``rst_d2_n`` and ``rst_d4_n`` follow ``rst_core_n``):

.. list-table::
   :header-rows: 1

   * - case
     - what it does
   * - ``start``
     - first release, from X, after 16 core cycles of reset
   * - ``release_phase_0`` to ``_3``
     - reset asserted for 12 core cycles, at each of the four phases of ``clk_d4``, so that it is
       also released at each of them
   * - ``pulse_phase_0`` to ``_3``
     - a reset of one core cycle at each of the four phases of ``clk_d4``
   * - ``traffic_reset``
     - six ingress frames, reset for 12 cycles in the second of them (after 40 beats), then four
       frames more; 229 beats were taken in all

Annotation
----------

The simulator prints one summary of the annotation. ``tools/timed_sim_check.py`` compares its counts
with the entries written in the SDF file, and fails the run on any cell not matched, any IOPATH,
timing check or INTERCONNECT not applied (but for the stated exceptions), or any parse error. The
exceptions and the reasons for them are in the Tool layer notes, section "Timed simulation". Its
output at the slow corner::

    annotation of build/phase_timed/slow/delays.sdf: cells 83101 of 83101, IOPATH 349388 of 349388,
        INTERCONNECT 233438 of 233631, timing checks 277671 of 277671, parse errors 0, skipped 0
    INTERCONNECT left: 193, of which 193 end on a block pin (at most 0.0527 ns each)
    instances fully annotated 83090 of 83100, 10 partly, 0 not; 11 path rows at the model default,
        11 BIST clock pins in 10 SRAMs; 10 negative-limit pairs not met by delayed signals
    timing checks: 18 violations, 18 within two core cycles of a reset assertion, 0 elsewhere
    TIMED RUN PASS

The fast corner gave the same counts, at most 0.0435 ns on a block pin, no unmet negative-limit
pair and no violation. The simulated insertion of every probed leaf lay 0.024 to 0.037 ns above
its static arrival at slow and 0.015 to 0.023 ns below it at fast, nearly the same for all leaves
of a corner, so the offsets between leaves follow the static timing.

The 18 violations at slow are setup checks on 15 registers (``u_scq_release.drain_count``, and
``u_parser``, ``u_bufmgr`` and ``u_reorder`` data registers), all in the core cycle after a reset
was asserted: the asynchronous assertion reaches their inputs near the next clock edge. The
simulator only reports timing checks and puts no X on a register.

Results
-------

Both corners passed. Edges are counted per core edge (a divided edge counts once for its eight
leaves), and the pairs are the divided leaf edges compared with the eight core leaves. The worst
offsets are the largest magnitudes in each domain. In the worst ``clk_d2`` pairs the divided leaf
is the later one. At slow the worst ``clk_d4`` offset is 0.072 ns both ways, for the latest
``clk_d4`` leaf after the earliest core leaf and for the earliest before the latest.

.. list-table::
   :header-rows: 1

   * - case
     - core edges
     - clk_d2 edges
     - clk_d4 edges
     - leaf pairs
     - slow clk_d2 / clk_d4 (ns)
     - fast clk_d2 / clk_d4 (ns)
     - result
   * - start
     - 55
     - 17
     - 9
     - 1,664
     - 0.089 / 0.072
     - 0.070 / 0.058
     - PASS, PASS
   * - release_phase_0 to 3
     - 46, 45, 46, 47
     - 17, 16, 16, 16
     - 8 each
     - 1,600, 1,536, 1,536, 1,536
     - 0.089 / 0.072
     - 0.070 / 0.058
     - PASS, PASS
   * - pulse_phase_0 to 3
     - 33, 34, 35, 36
     - 16 each
     - 8 each
     - 1,536 each
     - 0.089 / 0.072
     - 0.070 / 0.058
     - PASS, PASS
   * - traffic_reset
     - 752
     - 369
     - 185
     - 35,456
     - 0.089 / 0.072
     - 0.070 / 0.058
     - PASS, PASS

``make phase-timed`` exited 0. Ten restarts at each corner, each on the fourth core edge after the
first one past the release. From the slow log::

    reset asserted at 532.349 ns before edge 61, clk_d4 phase 0, released before edge 73
    reset asserted at 2013.465 ns before edge 243, clk_d4 phase 0, released before edge 244
    reset asserted at 5333.769 ns before edge 651, clk_d4 phase 2, released before edge 663
    phase check at the slow corner, limit 0.600 ns, restart 4 core edges after release, 24 probed leaves
    case               core clk_d2 clk_d4   pairs   d2 ns   d4 ns result  worst pair
    traffic_reset       752    369    185   35456   0.089  -0.072   PASS  u_clkrst.u_d2_reset_sync.stage2$_DFF_PN1_/CLK
                                                                            against u_reorder.s2_cells[2]$_DFF_PN0_/CLK
    restarts 10, frames 10, beats taken 229, X on a leaf after the first restart 0
    PHASE TIMED PASS
    slow phase simulation 16 s, exit 0, annotation check exit 0

The offsets do not change from case to case, because the delays are static and every edge leaves
the dividers the same way. They agree with the Coincident-edge skew report, whose worst pairs at
nominal wires with its 5% derates were 0.092 and 0.084 ns at slow and 0.078 and 0.084 ns at fast.
At the fast corner both give the same worst ``clk_d2`` pair (``u_ofdm_release.ofdm_data[30]``
against ``u_bufmgr.u_payload_fifo.storage[12][10]``).

The failing cases
-----------------

``make test-phase-timed`` exited 0: each of four faulty runs at the slow corner failed for its own
reason.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - outcome
   * - ``late_leaf``
     - the wire into the latest probed ``clk_d4`` leaf, ``u_scq_release.rate[13][2]``, 0.7 ns longer
       in the SDF (``tests/cases/phase_bad_sdf.py``)
     - annotation check passed; bench failed, every offset fault on that leaf, up to 0.772 ns
   * - ``tight_limit``
     - the good SDF with a limit of 1 ps
     - annotation check passed; bench failed on the offsets
   * - ``late_restart``
     - the good SDF, with the restart expected on the fifth core edge
     - annotation check passed; bench failed (``clk_d4 missed edge``)
   * - ``lost_cell``
     - one cell entry of the SDF renamed to an instance that does not exist
     - bench passed; annotation check failed (``not found: 1``)

From the ``late_leaf`` log::

    FAULT 223.105 ns edge 22: u_scq_release.rate[13][2]$_DFF_PN0_/CLK rose 0.772 ns from
        u_reorder.s2_cells[2]$_DFF_PN0_/CLK (limit 0.600)
    PHASE TIMED FAIL (2065 faults)

Run times
---------

On four threads: delays and leaves 16 to 19 s a corner, the simulation 16 s at slow and 9 s at fast,
``make phase-timed`` 61 s and ``make test-phase-timed`` 84 s in all.

Not checked
-----------

- On-chip variation. The derates are taken off, and each arc has one delay. The static skew
  report covers the derates.
- Resistance at the corners. It stays nominal, as in the sign-off timing, while the kit's other
  extraction sets move it by about 23%.
- SRAM clock pins. They are left out of the probes because the simulator moves the clock inside
  the SRAM model by up to about 1 ns for its negative limits. The clock report covers them.
- Leaves other than the 24 probed ones, though the earliest and latest register of each tree are
  among them.
- The forwarded clocks ``ofdm_clk`` and ``scq_clk`` at the ports.
- A release close to a rising core edge, where the reset synchronizer could go metastable, and
  pulses shorter than one core cycle. Every reset edge is on the falling core edge.
- The divided-domain resets on their own. They do not reach the dividers.
- Timing checks turning registers to X. The simulator only reports them.
- The wires from the output buffers to the block pins (193, at most 0.053 ns), which are not
  delayed in the simulation.

Since this run
--------------

At commit 1483eb1 the SDF step reads the hand-off SPEF of each corner (``make handoff``, extracted
from the DEF as sign-off extracts it) in place of its own extraction, and ``flow/extract.tcl`` is
gone. The extraction above read the database in the place-and-route tool, which counts about
2 ohm a via where the kit's LEF gives 20 (run handoff-01), so its wires were faster. ``make
phase-timed test-phase-timed`` on the hand-off SPEF passed at both corners, with the annotation
as complete as above and all four failing cases failing. The worst offsets grew at slow:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slow, clk_d2 / clk_d4
     - fast, clk_d2 / clk_d4
   * - own extraction (above)
     - 0.089 / 0.072 ns
     - 0.070 / 0.058 ns
   * - hand-off SPEF
     - 0.084 / 0.114 ns
     - 0.046 / 0.089 ns
