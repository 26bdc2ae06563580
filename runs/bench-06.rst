bench-06: unit cases for the sequence cut, the purge level and the intake at a domain reset
===========================================================================================

Release 1.2 had two faults seen at the ports: a frame that ends right after its sequence number
was counted as malformed and its slot waited for the gap timeout, and after a domain reset a
channel could start while the packet discarded by the reset was still being purged, so that its
start request was answered null and counted as an underflow. We added a unit case for each, and
the second case found a third fault of the same reset. All figures are from the simulator at
commit 2b03bee (``make unit`` and ``make test-fix-cases``, seed 1, ``NUM_CHANNELS`` 24).

Cases
-----

- ``sequence-cut`` in ``tb/unit/dsrx_parser_tb.sv`` sends the four header variants (IPv4 and IPv6,
  each with and without VLAN) with a stated payload of 100 bytes, cut right after the sequence
  number, and once more cut one byte earlier. The first four must come out as truncated packets
  with their header and an empty, short payload, and the last four as malformed. The random
  fault 9 of the same bench ("frame ends before the payload") follows the same rule.
- ``purge-level`` in ``tb/unit/dsrx_queue_tb.sv`` queues several 7-TS packets on SC-QAM channels
  4, 6 and 7 and PSP packets on OFDM channels 30 and 31, all at ``TARGET`` 1, and asserts each
  domain's reset
  64 times, 1 to 133 core cycles after a start request, for 8 to 60 cycles. Bench models of the
  release units start a channel only on its level bit, as the release units do. The case counts
  start requests answered null while whole kept TS or packets were queued, level bits seen while
  the channel was still purging, and kept packets that the queue freed.

Before and after
----------------

``tests/cases/fault_*.patch`` each put back one fault's release 1.2 code into a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - copy
     - case line
     - bench
   * - RTL
     - ``sequence-cut: 8 frames, 4 truncated with an empty payload, 4 malformed, 0 missed``
     - pass
   * - ``fault_sequence_cut``
     - ``sequence-cut: 8 frames, 0 truncated with an empty payload, 4 malformed, 4 missed``
     - fail
   * - RTL
     - SC-QAM: 0 null starts with TS queued, 0 level reports while purging, 0 kept packets
       freed, 1,201 TS served; OFDM: 0, 0, 0, 818 packets served
     - pass
   * - ``fault_purge_level``
     - SC-QAM: 141 null starts with TS queued, 166 level reports while purging, 1,153 TS
       served; OFDM: 10 null starts, 25 level reports while purging
     - fail
   * - ``fault_intake_reset``
     - OFDM: 12 kept packets freed, 787 packets served; SC-QAM as on the RTL
     - fail

The third fault: a packet released by the reorder unit before an ``rst_d2_n`` reset waited in the
queue's intake behind a busy OFDM release, since requests outrank hand-overs in the engine
(packet 554 of the case waited 273 cycles). When the reset came, the intake judged the packet by
the domain's reset state at that moment and freed it whole, although it had been queued before the
reset with no word fetched. The intake now records the reset state at hand-over (commit 0dfa2a4).

The queue bench also passes at ``NUM_CHANNELS`` 32 (the same case lines within a few packets).

Not covered
-----------

- The parser case stops at the parser's ports. ``TRUNCATED``, the slot's release and ``LOST`` are
  not checked there, and the locked top-level bench sends no frame cut right after its sequence
  number.
- The release units are bench models: they react one ``clk_d4`` cycle sooner than the real
  release units and do no pacing, and ``UNDERFLOWS`` is not read. The two domains are reset one
  at a time, so an SC-QAM packet held in the intake behind an OFDM one at an ``rst_d4_n`` reset is
  not run.
- A reset after every word of a packet's last TS or packet was requested but before all were
  answered is not checked for a level report while purging. The null-start count leaves out
  packets handed over in the last 64 cycles before a reset and starts left unanswered by it, so it
  can undercount.
- Only seed 1 was run for the queue case. The parser bench also passed at seeds 2 to 7.
