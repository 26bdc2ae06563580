bench-02: the top-level bench in classes, and two design faults
===============================================================

The top-level bench of bench-01 took 31 minutes to build in Verilator, because the simulator
inlined each of the module's 44 tasks at every call and made a 14.8 MB C++ file of the bench
module. The stimulus and checks now live in classes in a package, and the module keeps only
the clocks, the design and one-line processes that drive the ports through an interface.

.. list-table::
   :header-rows: 1

   * - bench
     - Verilator build, 4 jobs
     - generated C++
     - twelve runs in Verilator
   * - bench-01 (f1d51e1)
     - 1,862 s
     - 18.0 MB, bench module 14.8 MB
     - not run to completion
   * - bench-02 (d7b547f)
     - 37 s
     - 4.8 MB, largest file 0.94 MB
     - about 5 s

The errors of the bench listed in bench-01 were fixed, each judged from the interface note: the
drain waits one gap timeout with no output before the run closes, divided-domain ports are
checked idle from the third edge of their clock, the parser run clears stale replies, and the
overload run no longer counts initialization as not-ready time. DROPS and LOST are now exact
where the note fixes them, and STATE is checked after every drain. Inputs change 1 ns after the
clock edge, which removed races at ``ofdm_ready`` that failed some seeds in Verilator. The
ingress figure now counts the frame bytes accepted at the port without padding. An MPT frame
always leaves 2 or 6 bytes of its last beat empty, so the workload keeps MPT frames few and
reaches 7.862 Gb/s against the port's 7.864.

Faults found in the design
--------------------------

The DR-06 case of the admission run (back-to-back headers meeting a gap timeout, eight rounds)
lost packets whose cells were freed without being sent. It had two causes, and each simulator
met only one of them:

- The ordered descriptor queue overflowed. A 16-slot release held the queue for 57 cycles while
  in-order headers 6 cycles apart pushed two entries each. An in-order header now takes one
  write entry with a send bit.
- The queue unit's request FIFOs held 5 requests, but the OFDM release keeps up to 8
  outstanding and requests have no ready signal, so pushes were dropped when the FIFO was full.
  The FIFOs now hold 9. The same fault lost the first word of an OFDM packet in the
  backpressure run with ``+seed=10``, which is now the twelfth run.

Both fixes are in commit 0df2aa4, each with a unit-bench case that fails before the fix and
passes after it. A frame with a ``s_axis_tkeep`` fault after its header was counted in both
``MALFORMED`` and ``TRUNCATED``. The design's behaviour was kept, and the interface note now
states it (section "Ingress frames").

Results
-------

All twelve runs pass on the RTL of 0df2aa4 in Verilator and in the four-state simulator, and also from three random
initial states in Verilator. The sign-off bench check passes (``--only lock,design,bench``,
55 s), with ``FIGURE ingress_gbps 7.862``. Coverage passes its bars, and the mutant check passes
its bars with eight survivors, which are listed in the sign-off record.

Open points:

- The descriptor queue has no full guard. Two long releases back to back (channels 30 and 31
  timing out together) are argued to fit but are not tested.
- The SC-QAM request FIFO was enlarged on reasoning alone. No run showed a dropped SC-QAM
  request.
- The SC-QAM pacing phase depends on initial register values. With the same stimulus, the first
  TS leaves at cycle 801 from zero initial values and at cycle 681 from random ones, so
  gate-level runs see different output timing than the RTL run. The bench does not judge that
  timing.
