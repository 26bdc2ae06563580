DSRX specification
==================

DSRX is the downstream pseudowire receiver of the Remote PHY node. It takes L2TPv3 frames from
the Ethernet MAC at line rate, finds the channel of each session, stores the payload in a shared
cell buffer, puts each channel's packets back in sequence order and plays them out at a paced
rate to the SC-QAM and OFDM modulators. The block is flat, one level ``dsrx``, in IHP SG13G2 at
122.88 MHz, with about 72,000 cells planned at 24 channels and ten SRAM macros (see Size). The
chip plans 30 SC-QAM and 2 OFDM channels. ``NUM_CHANNELS`` sizes the block, and the sizing rule
sets it, after the trial synthesis, to the value within 24 to 32 that comes nearest the
requirements' estimate of 32,000 cells. That is 24, so the block serves 22 SC-QAM channels (0 to
21) and the two OFDM channels (30 and 31). What is seen at the ports and registers is in the
interface note. This note describes the units, how a packet moves between them, the clocks and
resets, the memories and the size. The floorplan has a note of its own.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_clkrst``
     - ``dsrx_clkrst``
     - clk_core
     - dividers, scan clock muxes, reset synchronizers, load strobes
   * - ``u_parser``
     - ``dsrx_parser``
     - clk_core
     - header checks, session ID and sequence, payload realignment
   * - ``u_lookup``
     - ``dsrx_lookup``
     - clk_core
     - two-way session table in ``u_session``, inserts and deletes
   * - ``u_config``
     - ``dsrx_config``
     - clk_core
     - configuration commands, register bus, reply buffer, global counters
   * - ``u_reorder``
     - ``dsrx_reorder``
     - clk_core
     - channel-state pipeline on ``u_rstate``, admission, slot descriptors in ``u_rdesc``,
       handover, timeout scan
   * - ``u_bufmgr``
     - ``dsrx_bufmgr``
     - clk_core
     - payload FIFO, cell writer, free list and links in ``u_link``, cell accounting, bank
       arbitration, banks ``u_bank0`` to ``u_bank5`` and their read mux
   * - ``u_queue``
     - ``dsrx_queue``
     - clk_core
     - per-channel output queues, word service for both release units, cell frees
   * - ``u_scq_release``
     - ``dsrx_scq_release``
     - clk_d4
     - SC-QAM pacing, null TS insertion, SC-QAM port
   * - ``u_ofdm_release``
     - ``dsrx_ofdm_release``
     - clk_d2
     - OFDM start and packet selection, OFDM port

Wrappers hold every macro and kit cell that the RTL names: ``dsrx_sram_512x64``,
``dsrx_sram_512x32``, ``dsrx_sram_256x48``, ``dsrx_sram_64x64``, ``dsrx_sram_2p_512x16``,
``dsrx_clock_gate``, ``dsrx_clock_mux``, ``dsrx_sync`` and ``dsrx_reset_sync``.

Packet flow
-----------

1. The parser checks the frame and emits one header record (session, sequence, payload length,
   payload type unknown yet) and then the payload, realigned so that payload byte 0 is in lane
   0. Payload words go into the payload FIFO of the buffer manager (16 words and an output word). The parser
   emits at most one header in any 6 cycles, because a frame that reaches the last byte of its
   sequence number is at least 42 bytes.
2. The lookup unit reads both ways of the session table and gives hit and channel, or marks
   the header as configuration. Every header, a miss or configuration too, goes on to the
   reorder unit in order.
3. The buffer manager computes from channel and length whether the cells fit (``room``, see
   cell quotas in the interface note and the room check below), one cycle ahead of the reorder
   update stage.
4. The reorder unit runs the header through the channel-state pipeline. The update stage
   decides admission, sets the slot bit, moves the head, and commits. On commit the buffer
   manager reserves the cells. The decision (store, drop or configuration) goes to the buffer
   manager, which then writes the payload to cells, drops it, or passes it to the
   configuration unit.
5. When the cell writer has stored the last payload word of a stored packet, it reports the
   packet's first cell, last cell, length and whether it was truncated. The reorder unit
   writes that descriptor to the packet's slot.
6. Release decisions (head present, window jump, timeout, resynchronization) are turned into
   slot reads of ``u_rdesc``. Each descriptor read out is handed over to the queue unit in
   sequence order.
7. The queue unit appends the packet's cell chain to its channel, or frees it at once when the
   packet is truncated or was handed over while its domain was in reset. A packet handed over
   before a domain reset is appended even when it reaches the engine during the reset. Release units request words of a channel,
   the queue reads them from the banks, and frees each cell after its last word is read.

Room check and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The room check answers a query in the cycle after it, and the reservation then runs through
the accounting pipeline of the buffer manager. For a header queried in cycle ``q``:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - cycle
     - step
   * - ``q``
     - ``room_query`` with channel and cells (reorder stage 2)
   * - ``q+1``
     - ``room_ok``, and admission in the reorder update stage
   * - ``q+2``
     - store decision at the buffer manager
   * - ``q+3`` to ``q+6``
     - reserve, event, change and sum stages; the channel's ``CELLS`` changes at the end of
       ``q+4``
   * - ``q+7``
     - ``FREE`` and the pool sums hold the reservation

From release 1.1 on, a query counts every store that is admitted before it, from cycle
``q+1`` of that store's own query, so queries may follow each other in consecutive cycles and
no two packets are ever admitted on the same cells. A query counts the cells of each store in
flight against the free cells, against the shared pool and against its channel's held cells,
and takes the channel's held cells and quota as they stood before the channel's events in the
change and sum stages. Frees, truncation returns and quota writes count from the cycle after
their sum stage. A store in flight within its channel's guarantee is counted against the pool
too, so for at most six cycles a query may see up to its cells less room than there is. A
store that a query passes but the update stage does not admit is counted for one cycle only.

Release 1.0 counted a store only from ``q+7``. Two headers queried at most six cycles apart
could then both be admitted on the last free cells, and the cell writer stalled on an empty
free list while the payload and decision FIFOs overflowed. The parser's spacing of one header
in 6 cycles does not prevent it, since a header can wait at the reorder entry.

Slot descriptor order
~~~~~~~~~~~~~~~~~~~~~

Descriptor writes and slot reads go through one ordered queue in the reorder unit (16
entries). At commit, a header pushes, in this order, a release entry for the held packets that
leave the window (channel, start slot, 16-bit mask of slots to read in order), a write entry
for its own slot (the descriptor itself comes later from the cell writer), and a release entry
for the contiguous run from the new head. The first release must come before the write,
because a jump can put the new packet into the slot of a held packet that the same jump
releases (the message model found this case). When the run from the new head is the new packet
alone, no second release is pushed: the write entry carries a send bit, and after the descriptor
is written the consumer reads that slot back as a one-slot release. An in-order header therefore
takes one entry. A timeout scan or a resynchronization pushes at most one release entry. The
consumer takes one entry at a time. A write entry waits at the head of the queue until the cell
writer's report for that packet arrives (reports come in commit order). A new packet's write can
therefore never overtake the read of an older packet in the same slot, and no packet is handed
over before its last word is stored.

A release entry reads one masked slot per handover, so it holds the head of the queue for as
many handovers as it has slots (16 at most). In the admission run of the top-level testbench
the queue unit kept a handover waiting for up to 15 cycles, and took 70 cycles for 16 handovers
in a row. At most one header arrives in 6 cycles, so two long releases back to back (two
channels timing out together, a resynchronization of several channels, or headers that fill
the gaps of two channels) can hold the queue for longer than 16 in-order headers take to arrive.
Without a guard, the queue overflowed and descriptors were lost in each of these cases in the
reorder unit testbench at one handover in 5 cycles.

The queue is therefore guarded at the entry of the channel-state pipeline, and never holds more
than 16 entries, whatever the handover rate. Entries in stages 1, 2 and 4 have not pushed yet
and are counted at their most (3 for a header, 1 for a scan or resynchronization), and stage 3
never holds a state entry while another enters. With ``due`` the queue count plus these:

- A hit enters as a header only when ``due`` is at most 13. Otherwise it is dropped at entry
  (decision drop, counted in ``DROPS``) and leaves the channel state alone, because the ingress
  never stalls. Its slot stays empty and can later be declared lost.
- A timeout scan or a resynchronization waits until ``due`` is at most 4, so that 11 entries stay
  free for the in-order headers that arrive while its release is read out. Such a wait delays
  the scan visits of every channel behind it, and a long run of queued entries can delay a
  timeout beyond ``TIMEOUT`` scan visits.

The reorder unit testbench runs the three cases with in-order headers every 6 cycles on a
further channel. The resynchronization case releases five channels of 15 packets.

.. list-table::
   :header-rows: 1

   * - handover every
     - timeout scan, 2 channels
     - resynchronization, 5 channels
     - gap fills, 2 channels
   * - 2 cycles
     - peak 11, no drop
     - peak 14, 1 of 60 dropped
     - peak 11, no drop
   * - 5 cycles
     - peak 14, 12 of 93 dropped
     - peak 15, 26 of 60 dropped
     - peak 14, 12 of 94 dropped

Without the wait of scans and resynchronizations, 40 of 60 headers were dropped in the
resynchronization case at one handover in 5 cycles. In a synthesis of the reorder unit alone at
the slow corner, the guard puts 16 gates between the queue count and the state SRAM address
register (2.78 ns of 7.69 ns), off the update-stage path.

The queue unit's request FIFOs hold 9 requests in each engine, more than either release unit
keeps outstanding (8 for OFDM, 6 for SC-QAM), because requests have no ready signal.

Channel-state pipeline
~~~~~~~~~~~~~~~~~~~~~~

``u_rstate`` has one port, so headers, the timeout scan and configuration accesses (state
reads, resynchronization) enter one pipeline. Stage 0 presents the address, stage 1 is the
SRAM access, stage 2 captures the word at the macro pins, stage 3 updates it (modular sequence
compare, window test, bitmap set, head advance by the count of contiguous held slots) and stage
4 writes it back. A new entry may enter only in a cycle whose SRAM cycle is not taken by a
write-back. Each entry's channel is compared with every entry ahead of it whose write-back
comes after its own read, and the newest matching result is forwarded into the update stage in
place of the stale word. Priority at entry: header, configuration, scan. The timeout scan
offers one channel every 8 cycles, so each channel is visited every 256 cycles.

Cell storage
------------

Cells are 64 bytes, eight 64-bit words. Word ``w`` of cell ``c`` lives at global word index
``g = 8c + w``, in bank ``g mod 6`` at address ``g div 6``. The six banks hold 3,072 words, so
there are 384 cells and cell pointers are 9 bits. The 16-bit link word of cell ``c`` holds
``{next[8:0], last, bytes_minus_one[5:0]}``: the next cell of its chain, whether it is the last
cell of a packet, and its valid byte count less one. An MPT packet is stored as 24 words for
each TS packet, the 24th word holding 4 bytes, so every TS takes exactly 3 cells.

After reset, free cells are handed out from a counter of never-used cells (0 to 383) before the
free list, so the link SRAM needs no initialization. Freed cells and chains are appended to the
free list tail. A free list pop reads the link of its head.

Every bank port is arbitrated every cycle. The ingress write always wins its bank. Reads
compete by fixed priority: OFDM, then SC-QAM. The weighted read/write time split of the second
level of two-level arbitration (reference paper on parallel memory access, section on
two-level arbitration) is not used, because any share given to reads would cost ingress beats.
A read waits at most one cycle, since consecutive writes never use the same bank (within a cell
the bank steps by one, and the last word of a cell is in an odd bank while the first word of
any cell is in an even bank).

Packing and depth targets
-------------------------

The 24 KiB buffer cannot hold one 7-TS packet (21 cells) on each SC-QAM channel (462 cells for 22
channels). The quotas are guaranteed minimums and the rest is shared. The defaults give every
channel 10 cells (240 in all at 24 channels, 144 shared). The depth targets that the quotas
support are about a third of a channel's guaranteed cells: 2 TS packets (6 cells) of an SC-QAM
channel and 64 words (8 cells) of an OFDM channel by default. A deployment that sends 7-TS packets
on every SC-QAM channel must lower the packing (fewer TS packets per DEPI packet) or serve fewer
channels, and such a channel's excess is dropped and counted, never stalling the ingress.

Internal interfaces
-------------------

All are in ``clk_core`` unless named otherwise. ``valid`` signals are single-cycle pulses
unless a ``ready`` is given.

Parser to lookup and buffer manager:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``header_valid``
     - 1
     - one header record
   * - ``header_session``
     - 32
     - L2TPv3 session ID
   * - ``header_sequence``
     - 16
     - DEPI sequence number
   * - ``header_length``
     - 11
     - payload bytes, 1 to 1,472
   * - ``payload_valid``
     - 1
     - one payload word
   * - ``payload_data``
     - 64
     - realigned payload word
   * - ``payload_bytes``
     - 4
     - valid bytes in the word, from lane 0, 1 to 8 (0 in the only word of a frame that ends right
       after its sequence number)
   * - ``payload_last``
     - 1
     - last word of the payload (stated length reached, or frame ended early)
   * - ``payload_short``
     - 1
     - with ``payload_last``: the frame ended before the stated length

Every header is followed by exactly one payload that ends with ``payload_last``. The header
comes before the first payload word.

Lookup to reorder (``lookup_*``): ``lookup_valid``, ``lookup_kind[1:0]`` (0 miss, 1 hit,
2 configuration, 3 malformed MPT length), ``lookup_channel[4:0]``, ``lookup_sequence[15:0]``,
``lookup_cells[5:0]`` (cells needed: ``3n`` for MPT, ``ceil(L/64)`` for PSP),
``lookup_length[10:0]``. The lookup unit checks MPT lengths (multiple of 188, at most 1,316).

Buffer manager room check: ``room_channel[4:0]`` and ``room_cells[5:0]`` from reorder, valid
with ``room_query``; ``room_ok`` from the buffer manager in the next cycle.

Reorder to buffer manager (decisions, in header order): ``decision_valid``,
``decision_kind[1:0]`` (0 drop, 1 store, 2 configuration), ``decision_channel[4:0]``,
``decision_cells[5:0]``, ``decision_mpt``. A store decision reserves the cells at once, and the
room check counts them from the cycle after their query (see Room check and reservation).

Buffer manager to reorder (stored packets, in the order of store decisions): ``stored_valid``,
``stored_first[8:0]``, ``stored_last[8:0]``, ``stored_length[10:0]``, ``stored_truncated``.
A truncated packet has already returned its reserved cells that were never written; its
written cells stay chained from first to last.

Buffer manager to configuration: ``command_valid``, ``command_data[63:0]`` (one whole
8-byte command from a configuration payload).

Reorder to queue (handover): ``handover_valid``, ``handover_ready``, ``handover_channel[4:0]``,
``handover_first[8:0]``, ``handover_last[8:0]``, ``handover_length[10:0]``,
``handover_truncated``. A truncated handover has no cells when ``handover_length`` is 0
(``stored_length`` counts the bytes written).

Queue to buffer manager (frees): ``free_valid``, ``free_ready``, ``free_channel[4:0]``,
``free_first[8:0]``, ``free_last[8:0]``, ``free_count[5:0]``. The chain from first to last is
already linked.

Queue and buffer manager (reads and links): ``read_request``, ``read_ready``, ``read_tag[1:0]``
(requester), ``read_cell[8:0]``, ``read_word[2:0]``; data returns as ``read_data_valid``,
``read_data_tag``, ``read_data[63:0]``, in request order for each tag. Link accesses go through
``link_*`` ports of the buffer manager (read a link, write the next pointer alone). The queue
and the buffer manager share the link SRAM through the buffer manager's arbiter.

Register bus from configuration to the core units: ``register_write``, ``register_read``,
``register_address[15:0]``, ``register_write_data[31:0]`` (one-cycle pulses). Each unit answers
a read at an address it owns with ``register_ack`` and ``register_read_data[31:0]`` within 8
cycles, and answers nothing elsewhere. A read that no unit answers within 8 cycles returns 0.
Channel resynchronization requests go from configuration to reorder as ``resync_valid``,
``resync_channel[4:0]``.

Register owners: ``u_config`` holds ``ID``, ``INSERT``, ``REFUSED``, ``UNKNOWN`` and
``MALFORMED`` (counted from the pulses ``parser_malformed``, ``lookup_malformed`` and
``lookup_unknown``). ``u_bufmgr`` holds ``FREE``, ``TRUNCATED``, ``QUOTA`` and ``CELLS``.
``u_reorder`` holds ``RESYNC``, ``TIMEOUT``, ``DROPS``, ``LOST`` and ``STATE``. ``u_queue``
holds ``TARGET`` and ``DEPTH``. ``u_scq_release`` holds ``RATE`` and ``UNDERFLOWS`` of the
SC-QAM channels, reached through the SC-QAM configuration bridge below. The per-channel
registers of the buffer manager, reorder unit and queue are built only for the channels that
exist. A channel number that is not built (22 to 29 at 24 channels) reads as its reset value
inside the unit and answers nothing on the bus. The SC-QAM release keeps its rings of 32
entries, one for each visit slot of the pacing lap.

Session table commands from configuration to lookup: ``table_valid``, ``table_ready``,
``table_insert`` (1 insert, 0 delete), ``table_session[31:0]``, ``table_channel[4:0]``; back
``table_done`` with ``table_result[1:0]`` (as in ``INSERT``; for a delete 0 when found, 2 when
not), ``table_old_valid`` and ``table_old_channel[4:0]`` (the channel the session had before,
if it was in the table). Configuration then resynchronizes the old and the new channel. Table
commands use the SRAM only in cycles that no header needs.

Queue and release units (boundary registers on both sides):

- SC-QAM (``clk_d4`` side registered in ``u_scq_release``, core side in ``u_queue``):
  ``scq_request_valid``, ``scq_request_channel[4:0]``, ``scq_request_start``; back
  ``scq_response_valid``, ``scq_response_null``, ``scq_response_data[63:0]``, and the status
  ``scq_level[31:0]`` (channel's queue holds at least ``TARGET`` TS packets and at least one, and
  no packet of the channel discarded by a domain reset is left to purge). Each request gets
  one response, in order. A start request opens the channel's next TS and returns its first
  word, or ``null`` when no whole TS is queued. A later request returns the next word of the
  open TS, or ``null`` when none is open. The release unit asks for the 24 words of a TS and
  never more.
- OFDM (``clk_d2`` side in ``u_ofdm_release``, core side in ``u_queue``): ``ofdm_request_valid``,
  ``ofdm_request_channel``, ``ofdm_request_start``; back ``ofdm_response_valid``,
  ``ofdm_response_null``, ``ofdm_response_data[63:0]``, ``ofdm_response_keep[7:0]``,
  ``ofdm_response_first``, ``ofdm_response_last``, and status ``ofdm_level[1:0]`` (at least
  ``TARGET`` words of whole packets queued, and no discarded packet left to purge) and
  ``ofdm_ready_packet[1:0]`` (a whole packet queued). The same rules apply with a packet in place
  of a TS. Requests made after the last word of a packet, before the release unit sees
  ``ofdm_response_last``, return ``null``.
- SC-QAM configuration (core side in ``u_config``, ``clk_d4`` side in ``u_scq_release``):
  ``scq_config_write``, ``scq_config_read``, ``scq_config_address[8:0]`` (channel and register),
  ``scq_config_data[31:0]``, back ``scq_config_read_data[31:0]``.

A core register that feeds a ``clk_d4`` register is loaded only at the core edge right after a
coincident edge (``d4_load``), and one that feeds a ``clk_d2`` register only at the core edge
right after a ``clk_d2`` edge (``d2_load``). A core register that samples a divided-domain
register does so with the same strobes. Every such transfer is therefore a one-cycle path, and
each value is seen exactly once by the other side.

Clocks, resets and modes
------------------------

``clk_core`` enters on the west edge. In ``dsrx_clkrst`` two flops clocked by ``clk_core`` make
the divided clocks with coincident rising edges (``d2 <= ~d2``, ``d4 <= d4 ^ ~d2``), so that
``clk_d2`` and ``clk_d4`` rise together on every fourth core edge. The dividers have no
asynchronous reset. A core reset, seen through a two-flop synchronizer, stops them at the end
of a whole ``clk_d4`` period with both clocks low, and its release restarts them on a
coincident edge, so no clock pulse is ever cut short and the phase to ``clk_core`` is the same
after every reset. Each of the three functional clocks then passes a scan clock mux that
selects ``scan_clk`` when ``scan_mode`` is high. The core branch carries a matched delay, so
that all three trees start together. ``ofdm_clk`` and ``scq_clk`` are driven from the
``clk_d2`` and ``clk_d4`` trees.

``d2_load`` is high in the core cycle that starts at a ``clk_d2`` rising edge, and ``d4_load``
in the core cycle that starts at a coincident edge. Both are registered outputs of
``dsrx_clkrst``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - how
   * - ``rst_core_n``
     - the whole block
     - asserted asynchronously, released through a two-flop synchronizer on ``clk_core``
       (``core_reset_n``). Divided-domain registers take ``core_reset_n`` as their asynchronous
       reset. The dividers stop while it is asserted.
   * - ``rst_d2_n``
     - ``dsrx_ofdm_release``
     - synchronized on both edges by two ``clk_d2`` flops and applied as a synchronous reset
       (``d2_reset``)
   * - ``rst_d4_n``
     - ``dsrx_scq_release``
     - synchronized on both edges by two ``clk_d4`` flops and applied as a synchronous reset
       (``d4_reset``)

The divided-domain resets are synchronous because an asynchronous clear of a boundary register
would reach the running core domain at an arbitrary time. The queue sees them as
``d2_reset_core`` and ``d4_reset_core``, core registers loaded with ``d2_load`` and
``d4_load``. In ``shift`` mode every synchronizer is bypassed so that the tester controls the
resets.

The two modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``scan_mode`` =
1, ``scan_en`` = 1, dividers bypassed, every register on ``scan_clk`` at 25 MHz). There are
eight scan chains, each inside one functional clock domain and balanced in length, stitched by
location after the first global placement. The scan ports stand in the RTL with ``scan_out``
tied low until stitching.

Clock gating
~~~~~~~~~~~~

The kit has no flip-flop with a load enable, so a register that holds its value otherwise needs a
multiplexer in front of it. Wide register groups that load under one enable take their clock
from clock gates instead and lose that multiplexer. A gated group is a ``dsrx_gated_register``:
one ``sg13g2_slgcp_1`` for every 4 bits, all with the group's enable, each driving its 4
registers directly with no buffer behind it. The gate's test enable is ``scan_en``, so every gate
is open in ``shift`` mode and the gated registers shift like the others. The enable comes from a
register or a short decode of registers in ``clk_core``, and the gate's latch holds it while the
clock is high. A group with a reset also opens its gates while the core reset is asserted.

A gate with a buffer level behind it delayed its registers by 0.7 ns on average at the slow
corner in the trial, which the clock tree cannot absorb within the insertion limit. A gate of 4
registers, placed in the middle of them, keeps their clock-pin slew under the limit without a
buffer. The clock tree takes the gate as one of its leaves and starts it earlier by the gate's
own delay, so the gated registers arrive with the ungated ones (run gate-trial-01).

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - gates
     - enable
   * - request queue entries (``u_config.g_queue``)
     - 16 x 59
     - 16 x 15
     - a command is accepted into that entry
   * - reply buffer words (``u_config.g_reply``)
     - 16 x 32
     - 16 x 8
     - a reply is written into that word
   * - ordered descriptor queue, head fields (``u_reorder.g_order.u_head``)
     - 16 x 11
     - 16 x 3
     - a push into that entry
   * - ordered descriptor queue, fill fields (``u_reorder.g_order.u_fill``)
     - 16 x 31
     - 16 x 8
     - a push into that entry, or its fill from a stored report
   * - command being executed (``u_config.u_exec``)
     - 59
     - 15
     - a command is taken from the request queue
   * - per-channel timeout setting (``u_reorder.g_channel.g_built.u_timeout``)
     - 24 x 12
     - 24 x 3
     - a register write to that channel's timeout
   * - per-channel drop and loss counters (``u_reorder.g_channel.g_built.u_counters``)
     - 24 x 32
     - 24 x 8
     - a counter update of that channel
   * - payload FIFO storage (``u_bufmgr.u_payload_fifo``)
     - depth x 70
     - depth x 18
     - a word is written into that entry

The payload FIFO is gated when the buffer manager sets its ``GATE_BITS`` parameter to 4 and
connects ``scan_en`` to it. With ``GATE_BITS`` at 0 its storage keeps the load multiplexer.

These registers are never gated:

- the divider flops and their stop control, the reset synchronizers, and the scan and clock
  multiplexers, which make or select the clocks themselves
- the SRAM clocks and the SRAM output registers beside them, which are among the latest leaves
  of the tree, so that a gate there would set the insertion delay
- the forwarded clocks and the port registers, which must stay at the mean clock arrival
- every register that launches or captures a path between ``clk_core`` and a divided clock, such
  as the pacing ring's ``RATE`` and ``UNDERFLOWS`` entries read by the configuration unit, and the
  configuration unit's bridge registers and ``reply_data``, because the coincident-edge skew
  budget counts those pairs

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - wrapper
     - use
   * - ``u_bank0`` to ``u_bank5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``dsrx_sram_512x64``
     - payload cells
   * - ``u_link``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - ``dsrx_sram_2p_512x16``
     - links and byte counts, free list
   * - ``u_session``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``dsrx_sram_256x48``
     - two-way session table
   * - ``u_rstate``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``dsrx_sram_64x64``
     - channel state
   * - ``u_rdesc``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``dsrx_sram_512x32``
     - slot descriptors, 32 channel numbers by 16 slots

Every wrapper ties ``A_DLY`` (and ``B_DLY``) high and holds the BIST inputs off. Its inputs are
driven straight from registers of the unit, and its output ``read_data`` is a register placed
at the macro pins with no logic in between. A read presented in cycle ``t`` shows on
``read_data`` in cycle ``t + 2``. The byte masks are tied to all ones, except on the link SRAM,
where a chain append writes the next pointer alone.

Size
----

The requirements estimate about 32,000 cells. Release 1.1 synthesizes to 72,846 cells, 15,806 of
them registers, and release 1.2 to 68,569 cells and 13,997 registers, both at 24 channels with
the ten SRAM macros (run synth-03).

The estimate missed for two reasons:

- The ten SRAMs hold the payload cells, the links, the session table, the channel state and the
  slot descriptors, and none is left over. The buffers, queues and FIFOs between the units, the
  SC-QAM pacing ring and the per-channel counters and settings therefore sit in flip-flops.
- The kit's library has no flip-flop with a load enable, so each register with a load enable
  carries a multiplexer built from gates, and each FIFO adds a read multiplexer as wide as its word
  and as deep as its storage. The route-07 netlist has 15,745 flip-flops, 18,056
  ``sg13g2_a22oi_1`` and 13,416 ``sg13g2_inv_1``, together 65% of its cells.

Every reduction that kept the behaviour has been taken. The SC-QAM release was reworked around
one shared pacing engine (19,080 to 6,324 cells at 32 channels), and the queue unit and buffer
manager were reworked (19,400 to 15,600 and 21,100 to 20,950 cells at 32 channels, run
synth-01). The sizing rule set ``NUM_CHANNELS`` to 24 (77,371 to 74,429 cells, run synth-02).
The per-channel registers of the buffer manager and reorder unit were then built only for
existing channels (74,807 to 72,195 cells, runs route-07a and route-07). Release 1.2 builds the
payload FIFO, the decision FIFO and the pacing ring at their derived depths (below), which takes
113,744 um2 of standard-cell area off release 1.1.

Cells, registers and standard-cell area (slow Liberty) by unit, counted in the synthesized
netlists of run synth-03 with ``scripts/count_cells.py``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.1
     - registers 1.1
     - area 1.1 (um2)
     - cells 1.2
     - registers 1.2
     - area 1.2 (um2)
   * - ``u_bufmgr``
     - 20,621
     - 4,232
     - 356,003
     - 15,219
     - 3,004
     - 255,759
   * - ``u_reorder``
     - 15,201
     - 2,747
     - 246,399
     - 15,257
     - 2,747
     - 246,612
   * - ``u_queue``
     - 13,549
     - 2,821
     - 232,288
     - 13,517
     - 2,821
     - 232,175
   * - ``u_config``
     - 9,738
     - 1,801
     - 160,001
     - 9,377
     - 1,801
     - 156,416
   * - ``u_scq_release``
     - 6,194
     - 2,610
     - 159,493
     - 7,539
     - 2,029
     - 148,269
   * - ``u_ofdm_release``
     - 3,020
     - 805
     - 59,163
     - 3,012
     - 805
     - 59,369
   * - ``u_lookup``
     - 1,924
     - 433
     - 35,796
     - 1,933
     - 433
     - 35,739
   * - ``u_parser``
     - 1,663
     - 341
     - 28,158
     - 1,683
     - 341
     - 28,293
   * - ``u_clkrst`` and top
     - 936
     - 16
     - 9,180
     - 1,032
     - 16
     - 10,104
   * - total
     - 72,846
     - 15,806
     - 1,286,480
     - 68,569
     - 13,997
     - 1,172,736

The ten macros add 1,190,155 um2 to both. Neither netlist has a clock gate (``sg13g2_slgcp_1``).
Units that the release left unchanged move by up to 361 cells between the two netlists, because
synthesis works on the flat design.

Flip-flop arrays
~~~~~~~~~~~~~~~~

The arrays below hold 8,480 of the 13,997 registers of release 1.2. Each FIFO, queue and ring is
sized from the worst case that it must absorb, derived below from the RTL, the requirements and
the interface note. Register counts are the storage groups of the release 1.2 netlist
(``--registers`` option of the same script) and leave out pointers, counters and the output word
of a show-ahead FIFO. Depths and peaks count storage entries. A show-ahead FIFO holds one more
word in its output register, and its storage refuses a push when full, even in a cycle that
pops. The measured peak is the highest fill seen by
the testbench's peak-fill probe (``make bench-fill``) in its seven top-level runs on release 1.2
(run synth-03).

.. list-table::
   :header-rows: 1

   * - array
     - instance
     - width x built depth
     - registers
     - worst case
     - derived depth
     - built depth
     - measured peak
   * - payload FIFO
     - ``u_bufmgr.u_payload_fifo``
     - 70 x 16, and an output word
     - 1,120
     - 12 words stored when the decision reaches the writer, then 3 MPT tail writes
     - 16
     - 16
     - 13 (workload, overload)

   * - decision FIFO
     - ``u_bufmgr.u_decision_fifo``
     - 14 x 1, and an output word
     - 14
     - the next decision while the writer finishes a packet
     - 1
     - 1
     - 0

   * - ordered descriptor queue
     - ``u_reorder.order_entry``
     - 42 x 16
     - 672
     - in-order headers arriving during a 16-slot release, 70 core cycles of handovers
     - 16
     - 16
     - 14 (admission), at most 3 in the other runs

   * - handover queue
     - ``u_reorder.handover_entry``
     - 35 x 4
     - 140
     - slot reads in flight, 4 core cycles from read to handover
     - 4
     - 4
     - 4 (reorder, admission)

   * - configuration request queue
     - ``u_config.queue_entry``
     - 59 x 16
     - 944
     - commands of one configuration frame, one per core cycle
     - 16 (interface rule)
     - 16
     - 7

   * - reply buffer
     - ``u_config.reply_word``
     - 32 x 16
     - 512
     - replies owed while ``rsp_tready`` is low
     - 16 (interface rule), 4 at full rate
     - 16
     - 15 (config), 2 in the other runs

   * - SC-QAM pacing ring
     - ``u_scq_release`` ``rate``, ``accumulator``, ``underflows``
     - (24 + 19 + 16) x 22
     - 1,298
     - one entry for each SC-QAM channel
     - 22
     - 22
     - 22 (workload, overload, config)

   * - SC-QAM release FIFO
     - ``u_scq_release.fifo_data``
     - 64 x 6
     - 384
     - request loop of 6 ``clk_d4`` cycles at one word per cycle
     - 6
     - 6
     - 6 (backpressure)

   * - OFDM release FIFO
     - ``u_ofdm_release`` ``fifo_data``, ``fifo_keep``, ``fifo_channel``, ``fifo_first``,
       ``fifo_last``
     - 75 x 8
     - 600
     - request loop of 8 ``clk_d2`` cycles at one word per cycle
     - 8
     - 8
     - 8 (backpressure, admission)

   * - OFDM word FIFO
     - ``u_queue.u_ofdm_data``
     - 64 x 4, and an output word
     - 256
     - 5 responses that the response guard admits
     - 4
     - 4
     - 2 (backpressure, config)

   * - SC-QAM word FIFO
     - ``u_queue.u_scq_data``
     - 64 x 2, and an output word
     - 128
     - 3 responses that the response guard admits
     - 2
     - 2
     - 0

Derivations, in cycles of ``clk_core`` unless another clock is named. For the payload and
decision FIFOs, cycle ``h`` is the one in which the parser gives ``header_valid``, and the RTL
takes the header to the cell writer in these steps (the room check from ``q`` is that of Room
check and reservation):

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - cycle
     - step
   * - ``h``
     - ``header_valid`` from the parser
   * - ``h+1``
     - first payload word into the payload FIFO, then at most one word per cycle
   * - ``h+5``
     - ``lookup_valid`` (four lookup stages and the output register)
   * - ``h+6+w``
     - the header leaves the lookup FIFO of the reorder unit and enters the pipeline, after
       waiting ``w`` cycles, at most 3
   * - ``q = h+8+w``
     - ``room_query`` (stage 2)
   * - ``q+1``
     - ``room_ok`` and the update stage
   * - ``q+2 = h+10+w``
     - ``decision_valid`` at the buffer manager
   * - ``h+11+w``
     - the decision is in the output word of the decision FIFO, and the writer takes the
       first payload word in this cycle

The pipeline entry is closed only while stage 3 holds an entry that writes the channel-state
SRAM, which entered 3 cycles before. A closed cycle lets nothing enter, so at most 3 cycles in a
row are closed, and the decision reaches the writer at most 14 cycles after its header.

- Payload FIFO. The ingress never stalls, so words arrive at up to one per cycle. When the
  writer takes the first word of a packet at ``h+14`` at the latest, the words of ``h+2`` to
  ``h+13`` are stored, 12 entries, and the word of ``h+1`` is in the output word. From then on the
  writer takes one word per cycle and falls behind only for the tail writes of an MPT packet,
  one for each pair of TS packets. The lookup admits MPT payloads of 1 to 7 TS packets, so a
  packet has at most 3 (24 x 7 - 165 words), and in a 7-TS packet all of them come while its
  words still arrive. A truncated packet returns its unused cells for 1 or 2 cycles after its
  last step, before the writer may start the next packet. The last word of a frame comes at
  least 5 cycles before the next header, because the next frame's header takes at least 6 beats.
  After the 3 tail writes and 2 return cycles of one packet the writer therefore still starts
  the next packet by 14 cycles after its header, and the stalls never add up from packet to
  packet. The writer takes a spare cell at the first word of a packet and
  after every 8 words. The counter of never-used cells refills the two spare slots every cycle
  and the free list one cell in 4 cycles, which keeps ahead of the writer, because packets start
  at the writer no closer than 3 cycles and on average no closer than 6. We count no stall for
  spare cells, which is reasoned from the RTL, not proved, and no top-level run saw the writer
  wait for one (run synth-03). At most 12 + 3 = 15 words are stored,
  and a word arrives in the cycle after the storage reaches 15. Derived depth 16.
- Decision FIFO. The output word holds the decision of the packet being written until its last
  step. That step comes at most 16 cycles after the packet's last word arrives, because the
  writer starts at most 13 cycles after the first word and adds at most 3 tail writes. The next
  header's decision comes at least 15 cycles after that word and the one after it at least 21. One decision is stored at a time, and the
  next push finds the storage empty. Derived depth 1.
- Ordered descriptor queue. A release of a full window (16 slots) holds the consumer for 16
  handovers, which took the queue unit 70 cycles in the admission run (see Slot descriptor
  order). In-order headers of other channels push one entry each, at most one in 6 cycles, so
  ceil(70 / 6) = 12 entries arrive meanwhile. A timeout scan or a resynchronization enters only
  with at most 4 entries due. Derived depth 4 + 12 = 16. A long release that a header makes (a
  filled gap), and releases back to back, are left to the guard, which drops headers and counts
  them in ``DROPS``.
- Handover queue. A slot read becomes a handover 4 cycles after it is issued (register, SRAM
  access of 2 cycles, capture), and the queue unit's intake can take one handover per cycle. The
  read credit keeps reads in flight and queued handovers at 4 at most, so 4 entries carry one
  handover per cycle. Derived depth 4.
- Configuration request queue. Commands of a configuration frame arrive at one per cycle, up to
  184 in a 1,472-byte payload. A register write takes 2 cycles to execute, a write to an SC-QAM
  release register up to 10 and a read up to 12, so no depth holds a whole frame. The
  requirements set no configuration burst, and the depth of 16 is the interface note's rule (up
  to 16 commands wait, further ones are refused and counted in ``REFUSED``). Derived depth 16.
- Reply buffer. The interface note allows 16 reply words owed, and refuses a read beyond them.
  With ``rsp_tready`` high a reply of 2 words leaves in 2 cycles, and the quickest read takes 3
  cycles to execute, so one reply leaving and one being written need 4 words. The requirements
  set no stall of ``rsp_tready``, so the 12 further words serve only a host that leaves replies
  unread. Derived depth 4 at full rate, 16 by the interface rule.
- SC-QAM pacing ring. The pacing engine visits channel ``v`` in visit ``v`` of each lap of 32
  ``clk_d4`` cycles and keeps its rate, accumulator and underflow count in the ring. At 24
  channels only channels 0 to 21 exist and visits 22 to 31 are idle, so the ring has one entry
  for each of the 22 channels. Derived depth 22. The ring is built as described under SC-QAM
  pacing ring below.
- SC-QAM release FIFO. A request is registered for 1 ``clk_d4`` cycle, its data returns within 4
  ``clk_d4`` cycles (requirements, known risks) and is registered again at the boundary, so a
  credit returns 6 cycles after it was used. The port takes one word per ``clk_d4`` cycle while
  due slots wait, which needs 6 credits. Derived depth 6.
- OFDM release FIFO. The OFDM port runs at the modulator's input rate of one word per ``clk_d2``
  cycle. From the RTL stages, a credit returns 8 ``clk_d2`` cycles after it is used: 1 for the
  request register, 5 from the core sampling at ``d2_load`` to the response seen at the next
  ``clk_d2`` edge (request FIFO, engine, bank read of 5 core cycles, emission at ``d2_load``), 1
  to write the FIFO and 1 to move the word to the port. Derived depth 8.
- OFDM word FIFO. Requests are sampled and responses leave the queue unit only at ``d2_load``,
  one per 2 cycles. A response is in flight from the engine's read to its emission for up to 7
  cycles (a bank read of 5 cycles and the wait for ``d2_load``), so 4 are in flight at that rate.
  The response guard lets a request through while the responses queued and the one being pushed
  number at most 4, and the request pushes its own response a cycle later, so up to 5 responses
  and their words can wait. Derived depth 4 and the output word. A guard of 4 would let the FIFO
  hold 3 and its output word, which the power-of-two word FIFO does not build, so we left it.
- SC-QAM word FIFO. Requests are sampled and responses leave only at ``d4_load``, one per 4
  cycles. A response is in flight from the engine's read to its emission for up to 12 cycles
  (about 9 to the read data, then the wait for ``d4_load``), so 3 are in flight at that rate, and
  the response guard admits 3. Derived depth 2 and the output word.

The per-channel arrays hold one entry for each built channel, so their depth follows the channel
count alone:

.. list-table::
   :header-rows: 1

   * - array
     - width x entries
     - registers
   * - ``u_reorder`` ``drops``, ``lost``, ``timeout``
     - (16 + 16 + 12) x 24
     - 1,056
   * - ``u_bufmgr`` ``held``, ``limit``
     - (9 + 9) x 24
     - 432
   * - ``u_queue.u_scq_engine`` ``head``, ``tail``, ``info_next``, ``ready_count``
     - (9 + 9 + 9 + 9) x 22
     - 792
   * - ``u_queue.target_scq``
     - 6 x 22
     - 132

SC-QAM pacing ring
~~~~~~~~~~~~~~~~~~

The ``rate``, ``accumulator`` and ``underflows`` entries form one ring of 22 entries that turns by
one entry in every ``clk_d4`` cycle, idle visits included. The ring phase ``p`` counts the cycles
since the unit's reset modulo 22, and entry ``k`` holds channel ``(p + k) mod 22``. A domain reset
leaves the visit counter, the phase and the tap alone. A lap of 32 cycles turns
the ring 10 entries beyond a whole turn, so the visited channel sits at one even entry, the tap,
for a whole lap. The tap is entry 0 in the first lap after reset and moves back by 10 entries,
modulo 22, at the end of each lap. The pacing engine reads the visited channel at the tap, and
its new accumulator and underflow count are written to the entry below the tap, which holds
that channel after the edge. In an idle visit nothing is written back.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - event
     - rule
   * - ``RATE`` write
     - captured with the bridge's write at a ``clk_d4`` edge, and written at the next edge into
       the entry that holds its channel after that edge, at any of the 32 visit phases. Every
       entry has this write path. The channel's next visit uses the new rate.
   * - ``RATE`` or ``UNDERFLOWS`` read
     - the entry ``(channel - p) mod 22`` is registered beside the address at the edge that
       captures the read, and the read data is combinational from that entry. A channel number
       from 22 to 31 reads 0, and a write to it is ignored.
   * - underflow
     - counted into the entry below the tap at the channel's visit, as in release 1.1

The read data is taken by ``u_config.reply_data`` one core cycle after a coincident edge, so
no register on that path (ring entries, read entry, address) is clock-gated. Every entry changes
in every cycle, so the ring has no hold condition that a clock gate could use. The order of
visits, the slot timing and the values read back are those of release 1.1. Release 1.1 wrote a
``RATE`` of an odd entry one cycle late, which neither a visit nor a read could see, because the
configuration side leaves at least one idle ``clk_d4`` cycle between accesses. ``NUM_CHANNELS``
must be even, which keeps the tap on even entries. Of three builds of the ring compared in run
synth-03, this one is the smallest, at 7,539 cells and 148,269 um2 for ``u_scq_release``.
