route-09: useful skew on the buffer banks' read registers
=========================================================

Release 1.2's first layout (route-08) signed off at +0.196 ns of setup, under release 1.0's
+0.319 ns. This run finds what bound it, tries one cure, finds the path that the cure exposed,
and cures that too. Each build is ``make backend`` (six threads) in the main build folder, about
two minutes from the tree stage to the GDS.

What bound route-08
-------------------

A timing probe on route-08's final DEF (one corner loaded, slow libraries, the hand-off extraction
at maximum RC, the functional constraints) listed the 400 worst endpoints. It reads about 0.06 ns
below the sign-off command on this layout (0.137 against 0.196 ns on the same path), so only its
order and its differences count here:

- the worst 60 endpoints are all read registers of the buffer banks (``u_bufmgr.u_bank2`` and
  ``u_bank3``), from +0.137 ns, on paths from the SRAM's ``A_DOUT``. The SRAM's access time at the
  slow corner is 6.83 ns of the 8.14 ns cycle, the logic after it 0.45 ns, and the register's setup
  time 0.32 ns;
- the first other endpoints are the reorder unit's state write data (+0.386 ns) and an entry of
  the SC-QAM engine's request FIFO (+0.397 ns);
- paths that start at the bank read registers have 3.2 to 5.3 ns to spare, bank by bank;
- the read registers' clocks arrived 2.50 to 2.65 ns after the edge, the SRAMs' 2.53 to 2.61 ns.

So a later clock on the read registers moves slack from where it is spare to where it binds.

Trial route-09a: useful skew alone
----------------------------------

The tree stage puts one ``sg13g2_buf_2`` between each leaf net and the bank read registers on it,
after the tree and ahead of timing repair (``skew_registers`` and ``skew_buffer`` in the
settings)::

    SKEW 75 sg13g2_buf_2 on leaf nets ahead of 384 registers of u_bufmgr?u_bank??read_data*

At the tree stage setup went from +0.210 to +0.340 ns. At the flow's final extraction it was
+0.160 ns, worse than route-08's +0.200. The probe named the new worst path: an entry of the
SC-QAM engine's request FIFO (``u_queue.u_scq_engine.u_requests.storage[0][0]``) at -0.028 ns,
whose data pin now had eight hold buffers in a row (0.91 ns at slow). The SRAM read paths had
moved to +0.283 ns.

The eight buffers came from the shift-mode hold repair at the tree stage. The short path into that
pin starts at a ``clk_d4`` register (``u_scq_release.scq_request_channel[0]``) and needs hold
padding in scan capture, where both registers take ``scan_clk``: shift-mode hold slack at fast was
+0.19 ns with the eight buffers in. The long functional path shares the last two gates. Shift mode's
period is 40 ns, so every path had tens of ns of setup slack in that session, and the repair put
all the padding on the data pin, where it lies on the long path too. The Liberty's setup and hold
checks of a scan flop's D pin carry no condition on SCE, so shift mode times these data paths
although ``scan_en`` selects SCD.

route-09: shift-mode hold repair that keeps functional setup (commit 34939d9)
------------------------------------------------------------------------------

The tree stage's shift-mode hold repair now reads a copy of the shift-mode constraints with
``scan_clk`` at the functional core period (8.138 ns) and the port budgets scaled with it
(``shift_repair_sdc`` in the flow), and keeps 0.30 ns of setup where it can
(``-setup_margin``); ``-allow_setup_violations`` still lets it cure any end that misses hold. The
routed shift-mode ECO keeps its own 40 ns view. Sign-off and the hand-off views read the committed
shift-mode constraints, unchanged.

.. list-table::
   :header-rows: 1

   * - figure (flow's final extraction unless named)
     - route-08 (ce29fea)
     - route-09a (skew only)
     - route-09 (34939d9)
   * - setup / hold, both corners
     - +0.200 / +0.050 ns
     - +0.160 / +0.060 ns
     - +0.370 / +0.072 ns
   * - worst endpoint in the probe
     - bank 2 read register, +0.137 ns
     - request FIFO entry, -0.028 ns
     - bank 2 read register, +0.299 ns
   * - next class in the probe
     - reorder state write data, +0.386 ns
     - bank 2 read registers, +0.283 ns
     - reorder state write data, +0.321 ns
   * - hold buffers: tree stage, shift-mode stage, global route, routed shift ECO
     - (not split by stage in route-08)
     - 835, 390, 133, (not read)
     - 835, 536, 112, 12
   * - clk_core insertion / skew at slow (flow's clock report)
     - (hand-off: 2.519 / 0.173 ns)
     - (not read)
     - 2.466 / 0.264 ns
   * - decap cells inserted and in the final DEF
     - 115,661
     - (not read)
     - 115,495
   * - global route overflow, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The shift-mode stage now adds 146 more hold buffers than in route-09a, on branches where the
functional paths have room. Skew within ``clk_core`` rose with the read registers' later clock
and stays within the 0.6 ns target (hand-off clock reports in signoff-09).

Hand-off port hold (commit 81fef39)
-----------------------------------

The whole sign-off of 34939d9 from a clean clone (signoff-09a in signoff-09) gave SIGNOFF OPEN with
the outline goal only, but ``make handoff`` in the main build then failed its port check::

    FAIL rst_core_n hold: -0.0126 ns under the hand-off SDC
    PORT SLACK shift_fast: 284 ports, widest change +0.0005 ns on inputs and -0.1166 ns on outputs, worst hand-off slack -0.0126 ns

The path runs from ``rst_core_n`` into the removal check of the core reset synchronizer's first
stage in shift mode at the fast corner. The committed constraints gave -0.0131 ns in the same
one-corner session, the sign-off command +0.0365 ns, and the flow's routed shift-mode ECO +0.06
ns. The inputs' minimum delay counts from the register at the mean ``scan_clk`` arrival: the
flow's session, with both corners loaded, took ``u_bufmgr.answer_data[2]`` at 1.02 ns, the
sign-off command ``u_reorder.consume_channel[4]`` at 0.967 ns, while the synchronizer's clock
arrives at 1.09 to 1.11 ns.

The routed shift-mode ECO now sets every input's minimum delay 0.05 ns earlier
(``port_hold_margin``) before its hold repair. It then padded 10 ends, against 12, and the port
check passed::

    PORT SLACK shift_fast: 284 ports, widest change +0.0005 ns on inputs and -0.1166 ns on outputs, worst hand-off slack 0.0434 ns
    PORT SLACK func_fast: 282 ports, widest change -0.0002 ns on inputs and -0.0748 ns on outputs, worst hand-off slack 0.0031 ns

The func_fast figure is an output (``rsp_tdata[10]``, +0.078 ns under the committed constraints),
which the hand-off constraints time 0.075 ns tighter, as the Hand-off views note says of every
output. The flow's final extraction still reads +0.371 ns of setup and +0.072 ns of hold.

The sign-off figures of this layout are in signoff-09.
