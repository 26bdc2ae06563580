DSRX interface
==============

DSRX receives L2TPv3 pseudowire frames on one 64-bit AXI4-Stream port, returns configuration read
replies on a 32-bit AXI4-Stream port, and plays out channel data on an SC-QAM bus (MPEG-TS) and
an OFDM bus (2 channels, packet streaming). As built, with ``NUM_CHANNELS`` at 24, it serves 22
SC-QAM channels. This note gives what is seen at the ports and registers, fully enough to verify
the block from it. The design behind it is in the specification.

Conventions
-----------

- Byte lane ``k`` of a bus carries bits ``8k+7`` to ``8k``. The first byte of a frame or payload
  is in lane 0, so a 64-bit word carries bytes ``8i`` to ``8i+7`` of its stream.
- Protocol fields are in network byte order (big-endian) within the byte stream.
- ``NUM_CHANNELS`` (24 to 32, 24 as built) sets the number of channels. Channels 30 and 31 are
  the two OFDM channels. Channels 0 to ``NUM_CHANNELS - 3`` are SC-QAM channels. Other channel
  numbers do not exist.
- Every valid/ready interface transfers a word in a cycle where both are high at the rising edge
  of its clock. Once valid is high it stays high, with stable data, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - block reset, active low
   * - ``rst_d2_n``
     - in
     - 1
     - async
     - reset of the OFDM release alone, active low
   * - ``rst_d4_n``
     - in
     - 1
     - async
     - reset of the SC-QAM release alone, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - scan_clk
     - scan chains, one bit each
   * - ``s_axis_tdata[63:0]``
     - in
     - 64
     - clk_core
     - ingress frame data
   * - ``s_axis_tkeep[7:0]``
     - in
     - 8
     - clk_core
     - ingress byte enables, all ones except on the last beat
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - last beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - low only in reset and initialization
   * - ``rsp_tdata[31:0]``
     - out
     - 32
     - clk_core
     - read reply word
   * - ``rsp_tlast``
     - out
     - 1
     - clk_core
     - last word of a reply
   * - ``rsp_tvalid``, ``rsp_tready``
     - out, in
     - 1
     - clk_core
     - reply handshake
   * - ``scq_clk``
     - out
     - 1
     -
     - forwarded ``clk_d4``, 30.72 MHz
   * - ``scq_data[63:0]``
     - out
     - 64
     - scq_clk
     - TS word
   * - ``scq_channel[4:0]``
     - out
     - 5
     - scq_clk
     - SC-QAM channel of the word
   * - ``scq_sop``, ``scq_eop``
     - out
     - 1
     - scq_clk
     - first and last (24th) word of a TS packet
   * - ``scq_valid``, ``scq_ready``
     - out, in
     - 1
     - scq_clk
     - SC-QAM handshake
   * - ``ofdm_clk``
     - out
     - 1
     -
     - forwarded ``clk_d2``, 61.44 MHz
   * - ``ofdm_data[63:0]``
     - out
     - 64
     - ofdm_clk
     - packet word
   * - ``ofdm_keep[7:0]``
     - out
     - 8
     - ofdm_clk
     - byte enables, all ones except on the last word of a packet
   * - ``ofdm_channel``
     - out
     - 1
     - ofdm_clk
     - 0 for channel 30, 1 for channel 31
   * - ``ofdm_first``, ``ofdm_last``
     - out
     - 1
     - ofdm_clk
     - first and last word of a packet
   * - ``ofdm_valid``, ``ofdm_ready``
     - out, in
     - 1
     - ofdm_clk
     - OFDM handshake

``scq_clk`` and ``ofdm_clk`` stop low at the end of the ``scq_clk`` period in progress one
``clk_core`` cycle after ``rst_core_n`` is asserted, so one period later when it falls in the
last ``clk_core`` cycle of a period, and stay low until the restart. A pulse shorter than one
``clk_core`` cycle at that point leaves them running, in the same phase as after any reset. The
core outputs are low while ``rst_core_n`` is asserted, and the outputs of a divided domain are
low from the third rising edge of its forwarded clock after its own reset is asserted (the reset
passes a two-flop synchronizer and then clears the port registers). A ``rst_core_n`` pulse of
any width resets the block. The domain resets have a minimum width, given under Reset and
initialization.

Ingress frames
--------------

A frame is an Ethernet frame without preamble and FCS, from destination address to the end of
the IP packet, possibly followed by Ethernet padding. Bytes after the length stated by the IP
header are ignored. A frame is accepted when all of the following hold, and is otherwise dropped
and counted in ``MALFORMED``:

- The EtherType at byte 12 is 0x0800 (IPv4) or 0x86DD (IPv6), or it is 0x8100 and the EtherType
  after the 4-byte VLAN tag is one of these.
- IPv4: version 4, header length 5 words, protocol 115. IPv6: version 6, next header 115.
  The IPv4 checksum is not checked.
- The L2TPv3 session ID (4 bytes after the IP header) is not 0.
- The payload length (IPv4 total length less 28, or IPv6 payload length less 8) is from 1 to
  1,472 bytes.
- ``s_axis_tkeep`` is all ones on every beat but the last, where its ones are contiguous from
  lane 0.

After the session ID comes the 4-byte DEPI sublayer. Its bytes 2 and 3 hold the 16-bit sequence
number, and bytes 0 and 1 are ignored. The payload follows it, at byte offset 42 (IPv4), 46
(IPv4 with VLAN), 62 (IPv6) or 66 (IPv6 with VLAN).

A frame that ends before the last byte of its sequence number is counted in ``MALFORMED``. A
frame whose ``tlast`` comes after that byte but before the stated payload length is complete is
truncated. This includes a frame that ends right after the sequence number with no payload
byte, which is not counted in ``MALFORMED``. An admitted truncated frame is counted in
``TRUNCATED``, it never reaches an output, and every cell reserved for it is returned. It keeps
its sequence number, so its slot leaves the reorder window in order and is not declared lost.

The ingress never stalls. ``s_axis_tready`` is high in every cycle outside reset and
initialization, whatever the load.

A ``s_axis_tkeep`` fault on a beat after the one that holds the sequence number is seen only
once the header has been passed on. Such a frame is counted in ``MALFORMED`` and ends at that
beat as a truncated frame, so, if it was admitted, it is also counted in ``TRUNCATED`` and keeps
its sequence number.

Session IDs
-----------

The session ID 0xFFFFFFFF is the configuration session. It is recognized by comparison, needs
no entry, and must not be inserted (an insert would take a table entry). Every other session ID
is looked up in the session table. A frame whose session is not in the table is dropped and
counted in ``UNKNOWN``. A hit gives the channel. Channels 30 and 31 carry packet streaming (PSP)
and the others MPEG-TS (MPT).

An MPT payload must be a whole number of 188-byte TS packets, from 1 to 7. A frame of a known
session with another MPT length is dropped and counted in ``MALFORMED`` only, not in the
channel's ``DROPS``. A PSP payload is one packet of 1 to 1,472 bytes.

The session table has two ways of 128 entries. A session ID ``s`` may stand in way 0 at index
``h0(s)`` or in way 1 at index ``h1(s)``:

- ``h0(s) = s[6:0] ^ s[13:7] ^ s[20:14] ^ s[27:21] ^ {3'b000, s[31:28]}``
- ``h1(s)`` is the CRC-7 of ``s`` with polynomial x^7 + x^3 + 1, initial value 0, bits fed from
  ``s[31]`` down to ``s[0]``, no final inversion.

Sequence numbers and the reorder window
---------------------------------------

Each channel keeps a window of 16 sequence numbers from its head ``H`` (the oldest sequence it
still waits for). For a packet with sequence ``S``, let ``D = (S - H) mod 65536``.

- The first packet after reset or after resynchronization sets ``H = S`` and is taken as
  ``D = 0``.
- ``D < 16``: in the window. A packet whose slot already holds one is a duplicate and is
  dropped. Otherwise it is admitted (see cell quotas) and held in its slot.
- ``16 <= D < 32768``: ahead of the window. The head moves to ``S - 15`` so that the packet
  fits. Held packets that leave the window are sent, in sequence order, and the empty slots
  that leave it are declared lost. The packet is then treated as in the window.
- ``D >= 32768``: behind the window (late). After ``RESYNC`` consecutive packets behind the
  window, the channel resynchronizes on the last one, which is not dropped. Every held packet is
  sent in sequence order, that packet is taken as the first packet after resynchronization, and
  no empty slot is declared lost. Every other late packet is dropped and counted in ``DROPS``. A
  packet in or ahead of the window clears the count.
- Whenever the head slot holds a packet, that packet and every contiguous held one behind it
  are sent in order and the head moves past them.
- While any packet is held behind an empty head slot, the channel's gap timer runs. When it
  reaches ``TIMEOUT``, the empty slots up to the first held one are declared lost, and the held
  packets from there on that are contiguous are sent.
- A session insert or delete for a channel resynchronizes it: held packets are sent in order,
  no empty slot is declared lost, and the next packet sets the head.

Packets are sent on the channel's output in sequence order. A packet that is lost is never
sent, and is counted in ``LOST`` when its slot is declared lost. A packet dropped at admission
(behind the window, duplicate, no room, or by the queue guard below) is counted in its channel's
``DROPS``. An MPT payload of a bad length is counted in ``MALFORMED`` only. A packet dropped for
lack of room leaves its slot empty, so its slot may later be declared lost too.

Cell quotas and admission
-------------------------

The buffer holds 384 cells of 64 bytes. A PSP packet of ``L`` bytes takes ``ceil(L / 64)``
cells. An MPT packet of ``n`` TS packets takes ``3n`` cells, because every TS is stored as 24
words from a word boundary. A packet is admitted whole or dropped whole at its header. It is
admitted when its window rules allow it, its cells are free, and either

- its channel holds at most ``QUOTA - n`` cells (the quota is a guaranteed minimum), or
- the free cells, less the cells that other channels may still claim under their quotas, are
  at least ``n``.

Software must keep the sum of the quotas at or below 384. Software also keeps ``TARGET`` within
what the channel's ``QUOTA`` holds (3 x ``TARGET`` cells on SC-QAM, the cells of ``TARGET`` words
of its packets on OFDM). A channel that cannot hold ``TARGET`` never starts. Admitted cells count
against the channel from admission until the release reads the last word of each cell (at most
one TS ahead of the SC-QAM port, 9 words ahead of the OFDM port) or the packet is discarded.

Each admission counts every packet admitted before it, however close their headers are. A
packet's cells count against the next header's room check from the cycle after its own check,
while ``FREE`` and ``CELLS`` show them about 7 and 5 core cycles after that check (specification, section
"Room check and reservation"). A quota write reaches the room check of its channel about 5
cycles after the write is accepted on the register bus.

A header is also dropped, whatever its cells, when the reorder unit's descriptor queue may not
have room for what it could push (specification, section "Slot descriptor order"). This happens
only when long releases on several channels meet a slow hand-over to the output queues. Such a
drop is counted in ``DROPS``, takes no cell and leaves the channel's window as it was, so its
slot is later filled by a repeat or declared lost. The admission run of the top-level testbench
reaches this case (case ``queue-guard``).

Outputs
-------

SC-QAM. Every TS packet leaves as 24 words on ``scq_data``, with ``scq_sop`` on the first and
``scq_eop`` on the last. The first word carries the sync byte 0x47 in lane 0, and the 24th
word carries the TS packet's last 4 bytes in lanes 0 to 3 and zero in lanes 4 to 7. The TS
packets of one channel leave in order. Words of different TS packets never interleave.

Each SC-QAM channel is paced by its ``RATE``, the TS packets per ``clk_d4`` cycle in units of
2^-24. The pacing engine visits the channels in turn, one in each ``clk_d4`` cycle, so that each
is visited once in 32 cycles. At a visit the channel's 24-bit accumulator adds 32 times its
``RATE`` (trimmed as below), and a carry out of bit 23 makes one TS slot due. ``RATE`` must be
below 2^19, which is one TS packet in 32 cycles and well above an SC-QAM channel's rate.
A channel starts when its queue holds at least ``TARGET`` TS packets and at least one. Before it
starts, and whenever its queue is empty at a due slot, a null TS packet is sent in the slot
(0x47, 0x1F, 0xFF, 0x10, then 184 bytes of 0xFF). An empty queue at a due slot of a started
channel is an underflow. It is counted in ``UNDERFLOWS``, and the channel waits for ``TARGET``
again. While started, the trimmed rate is ``RATE + floor(RATE/64)`` when the queue holds enough
to start and ``RATE - floor(RATE/64)`` when it holds less, so the depth stays near the target.
``RATE`` = 0 disables the channel (no slots, nothing sent). Due slots of different channels are
served round robin, one TS at a time, at most one slot kept pending per channel.

OFDM. Each packet leaves as ``ceil(L / 8)`` words on ``ofdm_data``, with ``ofdm_first`` on the
first, ``ofdm_last`` and the partial ``ofdm_keep`` on the last. A channel starts when its queue
holds at least ``TARGET`` words of whole packets. It then sends whole packets as ``ofdm_ready``
allows, alternating between the two channels at packet boundaries. A packet boundary is judged
when the release fetches the last word of a packet, up to 9 words ahead of the port. When a
started channel has no whole packet queued at that point, it waits for ``TARGET`` again.

Configuration
-------------

A frame of the configuration session carries commands as its payload, 8 bytes each, from
payload byte 0. A partial command at the end is ignored. A configuration frame that ends early
executes the whole commands that arrived and is not counted in ``TRUNCATED``. Bytes of a
command:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - opcode
   * - 1
     - tag, returned in a reply
   * - 2, 3
     - address, big-endian
   * - 4 to 7
     - data, big-endian

.. list-table::
   :header-rows: 1

   * - opcode
     - command
   * - 0x00
     - no operation
   * - 0x01
     - write the register at the address
   * - 0x02
     - read the register at the address and send a reply
   * - 0x03
     - insert session ``data`` for channel ``address[4:0]``
   * - 0x04
     - delete session ``data``
   * - other
     - ignored

Commands are executed in order. Up to 16 commands wait in the command queue. A command that
finds the queue full is refused and counted in ``REFUSED``. A read is also refused when the
reply buffer (16 words) cannot take its reply besides the replies already owed. A refused read
has no reply.

Commands arrive faster than they are executed: a frame delivers one command a cycle, and a write
to an SC-QAM release register takes up to 10 cycles. Commands can therefore be refused when
more than 16 wait at once, as in a frame that writes ``RATE`` on all 22 SC-QAM channels, or in a
frame of 16 writes that arrives while those of the previous frame still wait. A host that needs
every command executed sends at most 16 commands that the block has not yet executed, for
example 16 in a frame, with the next frame sent after the reply to a read at the end of the
previous one. It may instead read ``REFUSED`` after each frame and send the rest again.

A reply is two words on ``rsp_tdata``: first ``{tag, status, address}`` with the tag in bits 31
to 24, status in bits 23 to 16 (0) and the address in bits 15 to 0, then the 32-bit register
value with ``rsp_tlast``. Replies leave in the order of their reads.

An insert of a session that is in the table updates the entry that holds it, which moves the
session to the new channel. Otherwise it places the session in way 0 if that entry is free, else
in way 1 if free, and otherwise fails. Insert results are counted in ``INSERT``. An insert with a
channel that does not exist fails. A delete clears the entry that holds the session, if any.
Both resynchronize the channel concerned (for a move, the old and the new channel).

Registers
---------

Addresses are 16 bits. Unused addresses read as 0 and ignore writes. Counters are 16 bits,
saturate at 0xFFFF and are cleared only by ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x44535258
     - block identifier
   * - 0x0001
     - ``FREE``
     - RO
     - 384
     - free cells, not reserved
   * - 0x0002
     - ``RESYNC``
     - RW
     - 4
     - bits 3:0, consecutive late packets that resynchronize a channel (0 is taken as 1)
   * - 0x0003
     - ``INSERT``
     - RO
     - 0
     - bits 15:0 failed inserts, bits 17:16 result of the last insert (0 way 0, 1 way 1, 2 both
       ways full, 3 channel does not exist)
   * - 0x0004
     - ``REFUSED``
     - RO
     - 0
     - refused commands
   * - 0x0005
     - ``UNKNOWN``
     - RO
     - 0
     - frames dropped for an unknown session
   * - 0x0006
     - ``MALFORMED``
     - RO
     - 0
     - frames dropped as malformed, among them frames that end before the last byte of the
       sequence number and MPT payloads of a bad length
   * - 0x0007
     - ``TRUNCATED``
     - RO
     - 0
     - admitted frames that ended after the sequence number and before the stated payload
       length

Channel ``c`` has its registers at ``0x1000 + 16c + r``:

.. list-table::
   :header-rows: 1

   * - r
     - name
     - access
     - reset
     - description
   * - 0
     - ``QUOTA``
     - RW
     - 10
     - bits 8:0, guaranteed cells
   * - 1
     - ``TIMEOUT``
     - RW
     - 64
     - bits 11:0, gap timeout in timeout scan periods of 256 core cycles (2.083 us)
   * - 2
     - ``TARGET``
     - RW
     - 2 (SC-QAM), 64 (OFDM)
     - start depth: bits 5:0 in TS packets (SC-QAM), bits 11:0 in words (OFDM), within what
       ``QUOTA`` holds
   * - 3
     - ``RATE``
     - RW
     - 0
     - bits 23:0, pacing increment (SC-QAM only, reads 0 on OFDM channels)
   * - 4
     - ``DROPS``
     - RO
     - 0
     - packets dropped at admission (behind, duplicate, no room, queue guard)
   * - 5
     - ``LOST``
     - RO
     - 0
     - slots declared lost
   * - 6
     - ``UNDERFLOWS``
     - RO
     - 0
     - underflows (SC-QAM only)
   * - 7
     - ``CELLS``
     - RO
     - 0
     - bits 8:0, cells held by the channel
   * - 8
     - ``STATE``
     - RO
     - 0
     - bits 15:0 head sequence, bits 31:16 held slots (bit ``16 + (S mod 16)`` for sequence ``S``)
   * - 9
     - ``DEPTH``
     - RO
     - 0
     - bits 11:0, words queued for output

Reset and initialization
------------------------

After ``rst_core_n`` rises, an initialization pass clears the session table and the channel
state. ``s_axis_tready`` rises at most 300 ``clk_core`` cycles after the first rising edge of
``clk_core`` at which ``rst_core_n`` is seen high, and the beat offered in that cycle is
accepted. Registers take their reset values. ``scq_clk`` and ``ofdm_clk`` restart with rising
edges that coincide with a rising edge of ``clk_core``, in the same phase after every reset.

``rst_d4_n`` resets the SC-QAM release alone, and ``rst_d2_n`` the OFDM release alone. Both are
sampled only at edges of their own clock. ``rst_d2_n`` and ``rst_d4_n`` must be held low for at
least two periods of their clock (32.6 ns and 65.1 ns). A shorter pulse may be ignored. The
domain reset keeps the registers, ``RATE``, ``TARGET`` and ``UNDERFLOWS`` included. The other
domains carry on unaffected.

While a domain reset is asserted, the port of that domain is idle (valid low), and packets that
the reorder window releases to its channels during the reset are discarded and their cells
freed. A packet released before the reset is queued, even where the queue unit takes it in
during the reset. The release
fetches at most one TS (SC-QAM) or 9 words (OFDM) ahead of its port, and a domain reset discards
every packet with a fetched word, even where none of its words has left the port. Packets that
were queued before the reset with no word fetched stay queued, and are sent after the release.
After its release each channel of the domain restarts at a packet boundary (SC-QAM: a DEPI
packet boundary, and every TS is whole) and waits for ``TARGET`` again, as after a core reset.

A channel whose started packet was discarded does not count as holding ``TARGET`` until the
cells of that packet have been freed. The queue unit purges them after the release at a low
priority, which can take a microsecond or two. Until then the channel waits for ``TARGET`` like
any channel that has not started, so its due slots carry null TS (SC-QAM) that are not
underflows, and no ``UNDERFLOWS`` count comes from it.

Where requests meet
-------------------

- Two frames never meet in the parser, since frames arrive one after another.
- A configuration write to a channel that carries traffic takes effect for the next packet
  header (``QUOTA``, ``TIMEOUT``), the next due slot (``RATE``) or the next start decision
  (``TARGET``). Packets already admitted keep their cells.
- A session insert or delete while its channel carries traffic takes effect for the headers
  after the command is executed. The resynchronization sends held packets, so none is lost.
- Headers, timeout scans and configuration accesses of one channel may follow each other in
  consecutive cycles. Each one sees the result of every earlier one.
- Bank collisions between the ingress write and the output reads change no outcome, only the
  read latency.
- When the quota and the free list are both short, the packet is dropped whole and counted in
  ``DROPS``. No cell is taken.
- The first beat offered in the cycle where ``s_axis_tready`` rises is accepted. The first
  configuration command after initialization is executed.
