bench-01: the top-level testbench on the integrated RTL
=======================================================

The top-level bench was written from the interface note without the RTL, and first ran on the
integrated design after every unit had passed its own bench. Every one of its 11 runs failed.
The debugging that followed found two RTL faults and fixed them (commit 66083cf):

- The reorder unit kept driving its last register answer. The top level ORs the answers of three
  units, so later reads of other units' registers were corrupted (TRUNCATED read 4, QUOTA 0xe,
  FREE 399).
- ``rsp_tdata`` had no reset, so it was X or showed the last reply during a core reset.

The runs then stood as follows in the simulator (seed 1, bench of commit f1d51e1):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cases
   * - workload
     - fail, 3 errors
     - DR-02, DR-04 fail; ``FIGURE ingress_gbps 7.864``
   * - reorder
     - pass
     - DR-03, DR-03-scq, review-1, review-2
   * - config
     - fail, 12 errors
     - registers, DR-05, review-6 pass; live-writes fails
   * - backpressure
     - fail, 8 errors
     -
   * - overload
     - fail, 11 errors
     - DR-01 fails
   * - reset_core
     - pass
     - DR-08
   * - reset_d4, reset_d2
     - fail, 9 and 7 errors
     - DR-07 and review-5 fail
   * - phase
     - pass
     - DR-09
   * - parser
     - fail, 1 error
     - parser, review-3 pass; config-payload fails
   * - admission
     - pass
     - review-4, no-room, DR-06

The remaining failures were traced to these causes, each judged from the interface note. None
of them has been fixed, so each stays a listed miss:

- The end of a run is closed before the design has sent what it still holds. A gap left by a
  dropped packet costs one ``TIMEOUT`` (16,384 cycles at the reset value), so packets are still
  being paced out. With a longer drain, ``FREE`` returns to 384 and no TS is reported twice.
- A divided-domain port is idle from the third rising edge of its clock after its reset is
  asserted (two synchronizer flops, then the port registers); the bench expects it after two.
  The interface note now states three.
- The parser run keeps replies of an earlier case in its list of expected replies.
- The overload run counts the initialization after reset into the not-ready time, and counts
  only the drops its model is certain of.
- In the DR-05 case the bench deletes the session it has just moved to channel 10.

The bench also takes about 25 minutes to build in Verilator, because the simulator inlines each
of its 44 tasks at every call. Non-inlined tasks cannot reach the module's variables in that
simulator, so the fix is to move the stimulus and checks into classes. Not run: the bench in
Verilator to completion, gate-level runs, coverage and mutants.
