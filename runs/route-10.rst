route-10: port hold under the hand-off constraints
==================================================

Route-09's layout met hold at every port under the committed constraints, but the hand-off
constraints, which the chip will time the block with, left the ``rsp_tdata`` outputs +0.003 ns at
the fast corner in ``func`` and +0.043 ns in ``shift``. This run moves the routed repair of the
port paths onto the hand-off budgets. The build is ``make backend`` (six threads) in the main build
folder from the tree stage on, followed by ``make handoff``; only the two routed ECO stages change
the layout.

Cause
-----

The committed constraints give each port budget against the register at the mean clock arrival
(``-reference_pin``). The timer then credits an output's hold with the clock path that its launch
register shares with that register. The hand-off constraints carry the reference register's early
and late arrival as numbers, so that credit is gone: the outputs lose up to 0.087 ns of hold at
fast in ``func`` and 0.117 ns in ``shift``, and inputs nothing. The routed repair saw the committed
budgets only, and took ``rsp_tdata[10]`` as met at +0.078 ns.

Fix (commit 26a494f)
--------------------

Both routed ECO stages now extract the wires, find the register that a session holding only the
fast corner takes as each clock's reference (the sign-off constraint helper's sinks, nearest their
mean), and add the hand-off hold budget of every output against its late arrival at fast beside
the committed one (``flow/handoff_budgets.tcl``). The repair then meets the tighter of the two.
The functional ECO gained a hold round on the ends that miss, ahead of its setup round, with the
same smallest delay cells as the shift-mode round.

The added budgets are 0.02 ns tighter than the hand-off ones (``handoff_port_allowance``). In a
session of route-09's layout with both sign-off extractions read, the added budget gave
``rsp_tdata[10]`` +0.0033 ns at fast, the hand-off check's figure to 0.2 ps. With the flow's own
extraction the same path read +0.0170 ns, 0.014 ns more, and the allowance covers that::

    HANDOFF REFERENCE fast clk_core u_config.g_queue[8].u_entry.g_gate[4].bits[17]$_DFF_P_/CLK 0.90971 1.04737
    HANDOFF BUDGET fast clk_core late 1.0474 min -1.0674 on [get_ports {rsp_tdata* rsp_tlast rsp_tvalid}]
    HANDOFF BUDGET fast scan_clk late 1.0652 min -1.0852 on [all_outputs]

The shift-mode ECO padded 34 ends with 23 delay cells (10 on 12 ends in route-09), and the
functional ECO 16 ends with 18 cells (none in route-09): 31 cells more in all. No router violation
or antenna net was left, and the stages before the ECO gave the same DEFs as route-09.

Ports before and after
----------------------

Worst port hold at fast from ``make handoff`` (one session a mode and corner, sign-off extraction
at minimum RC), under each set of constraints:

.. list-table::
   :header-rows: 1

   * - mode, ports
     - route-09, committed
     - route-09, hand-off
     - route-10, committed
     - route-10, hand-off
   * - ``func``, outputs
     - +0.0778 (``rsp_tdata[19]``)
     - +0.0031 (``rsp_tdata[10]``)
     - +0.1509 (``rsp_tdata[4]``)
     - +0.0637 (``rsp_tdata[4]``)
   * - ``func``, inputs
     - +0.1106 (``scan_in[1]``)
     - +0.1106
     - +0.1172
     - +0.1173
   * - ``shift``, outputs
     - +0.1291 (``rsp_tdata[10]``)
     - +0.0434 (``rsp_tdata[10]``)
     - +0.1834 (``rsp_tdata[4]``)
     - +0.0977 (``rsp_tdata[4]``)
   * - ``shift``, inputs
     - +0.0589 (``scan_in[1]``)
     - +0.0594
     - +0.0589
     - +0.0594
   * - ports under +0.05 ns, hand-off, ``func`` / ``shift``
     - 30 / 15
     - 
     - 0 / 0
     - 

The smallest port hold at fast under the hand-off constraints is now +0.059 ns, on ``scan_in[1]``
in ``shift``, which this change did not touch. At slow the smallest is +0.303 ns. The padding took
at most 0.45 ns of a port's setup slack under the hand-off constraints at slow (``rsp_tdata[16]``,
+3.208 ns left). The worst port setup there is still ``s_axis_tready`` at +2.234 ns (+2.403 ns in
route-09). The response outputs keep their 3.3 ns budget.

Whole block
-----------

``signoff run --only slack,electrical`` on this layout (main build, commit 26a494f)::

    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        42 of 42 items passed, 102 s
    figures: period_ns=8.138 setup_slack_ns=0.357 hold_slack_ns=0.064841

Setup stays at route-09's +0.357 ns and hold at +0.065 ns. The flow's final extraction reads
+0.371 ns and +0.072 ns, as in route-09. The hand-off port check passed in all four sessions, and
the clock reports of the same ``make handoff`` passed at both corners.

Not checked here
----------------

The allowance rests on one path of one layout. Inputs get no added budget, since the hand-off
constraints time them as the committed ones do; ``scan_in[1]`` in ``shift`` therefore keeps its
route-09 figure. The whole sign-off of this layout is in the release run of release 1.2.
