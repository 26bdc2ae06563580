signoff-09: the whole sign-off of release 1.2 with useful skew
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 81fef39, eight jobs, started at
18:57 beside the kit's extra DRC rules (drc-03). It built the final layout of route-09 (its final
DEF is the same file as the main build's, md5 36917af3) and ran our own checks and the sign-off
command::

    PASS  slack        42 of 42 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 394 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  power        3 of 3 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 1668 s
    PASS  lvs          14 of 14 items passed, 1795 s
    PASS  mutants      2 of 2 items passed, 2005 s
    PASS  ir           2 of 2 items passed, 2093 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN dsrx (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The only item open is the outline goal (``die_area_um2/min``), listed in ``signoff/pending`` as in
signoff-08. The figures written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-08 (ce29fea)
     - signoff-09 (81fef39)
   * - cell area, final
     - 1.47726 mm2
     - 1.47797 mm2
   * - setup slack
     - +0.196 ns
     - +0.357 ns
   * - hold slack
     - +0.059 ns
     - +0.065 ns
   * - power at the workload, typical
     - 64.92 mW
     - 65.13 mW
   * - wire length
     - 4.782 m
     - 4.768 m
   * - static IR drop, VDD / VSS (sign-off's IR logs)
     - 0.13% / 0.07%
     - 0.14% / 0.08%

Setup is back above release 1.0's +0.319 ns. The worst setup paths are still the SRAM reads of
buffer bank 2 into its read registers (``u_bufmgr.u_bank2.read_data[25]``, +0.357 ns, functional
mode at slow). The worst hold path, in both modes at fast, runs into the reorder state SRAM's
data input (``u_reorder.rstate_write_data[7]``, +0.065 ns). Per mode and corner, from the
command's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func slow / typ / fast
     - +0.357 / +2.453 / +2.931
     - +0.247 / +0.150 / +0.065
   * - shift slow / typ / fast
     - +7.419 / +13.521 / +17.004
     - +0.247 / +0.150 / +0.065

Our own checks on the final netlist passed: scan shift through every chain, the four-state reset
check (gate enables included), the timed phase simulation at both corners (worst leaf 0.229 /
0.209 ns from a core edge at slow for ``clk_d2`` / ``clk_d4``, 0.088 / 0.134 ns at fast), the IR
feed points, the ring read slack (``rate`` +3.703 ns, ``underflows`` +3.554 ns into
``reply_data`` at slow), the gate-enable slack below, and the failing cases of each.

Hand-off clock reports (sign-off's extraction, arrival as the midpoint of early and late):

.. list-table::
   :header-rows: 1

   * - clock
     - slow: mean / max / skew (ns)
     - fast: mean / max / skew (ns)
   * - ``clk_core``
     - 2.415 / 2.626 / 0.286
     - 1.012 / 1.118 / 0.152
   * - ``clk_d2``
     - 2.548 / 2.560 / 0.019
     - 1.053 / 1.064 / 0.017
   * - ``clk_d4``
     - 2.432 / 2.460 / 0.048
     - 0.994 / 1.025 / 0.049

Coincident edges at slow: 0.220 ns (``clk_d2``) and 0.214 ns (``clk_d4``), against 0.163 and 0.270
in signoff-08. ``clk_core``'s latest leaves are the bank read registers behind their skew buffers.

Gate-enable slack
-----------------

``make gate-enable-slack`` (in the sign-off's own checks) timed the 1,111 enable pins of the
``sg13g2_slgcp_1`` gates, one corner a session, on the hand-off extraction of that corner:

::

    SLACK setup slow    1.337 ns  u_reorder.s4_advance_start[3]$_DFF_PN0_/Q -> u_reorder.g_order[5].u_fill.g_gate[6].u_gate.u_cell/GATE
    SLACK hold  slow    0.888 ns  u_config.reply_write_pointer[3]$_DFFE_PN0P_/Q -> u_config.g_reply[7].u_word.g_gate[0].u_gate.u_cell/GATE
    SLACK setup fast    5.396 ns  u_clkrst.u_core_reset.stage2$_DFF_PN0_/Q -> u_reorder.g_order[4].u_fill.g_gate[3].u_gate.u_cell/GATE
    SLACK hold  fast    0.298 ns  u_bufmgr.u_payload_fifo.write_pointer[2]$_DFFE_PN0P_/Q -> u_bufmgr.u_payload_fifo.g_storage[3].g_gated.u_word.g_gate[13].u_gate.u_cell/GATE

On route-08's layout the same check gave +1.234 ns of setup (from the core reset synchronizer)
and +0.299 ns of hold at fast (from the configuration unit's reply write pointer), run in the main
build before this change. Its failing case names ``sg13g2_lgcp_1``, which the layout does not use,
and was seen to fail.

Hand-off
--------

``make handoff test-handoff`` in the main build on the same layout wrote and checked the 12 views
(``HANDOFF PASS``), with the port check of route-09 (worst hand-off slack +0.0031 ns in func at
fast on ``rsp_tdata`` outputs, +0.0434 ns in shift at fast). Its failing cases all failed, once the
wide-way case's clearance went from 0.6 to 2 um: in the clone, at 0.6 um, the ways to the 78 notch
pins were all free on this layout, so that case failed only on the pins' opening and not on the
item that it looks for. At 2 um 38 ways are crossed.

Mutants and layout checks
-------------------------

The mutant check caught 26 of 30 and 20 of 20 in this draw, the same draw as signoff-08. Its
survivors are 9, 12, 20 and 21, all in the SRAM wrappers.

The strict antenna deck (``make antenna-strict``, ``scripts/antenna_strict.py``) ran on the GDS of
the main build, whose DEF is the same file; it ended at 19:22::

    ANTENNA STRICT /work/main/build/flow/6_final.gds (dsrx): 31 rules, 0 markers
    ANTENNA STRICT PASS

signoff-09a
-----------

The same command in a clean clone of 34939d9, route-09's first build, from 18:00, gave the same
result (SIGNOFF OPEN, the outline goal only, 27 passed) with setup +0.357 ns and hold +0.0365 ns,
the latter in shift mode at fast from ``rst_core_n`` into the core reset synchronizer's first
stage. Every figure of our own checks above but hold was the same. ``make handoff`` on that
layout then failed its port check on the same input (-0.0126 ns, route-09), which 81fef39 cured.
The strict antenna deck passed on that layout too (31 rules, 0 markers).

Not run here: the kit's extra DRC rules, which passed on the same layout in drc-03 beside this
run, and the density rules, and the ``--release`` run, which follows in a later release.
