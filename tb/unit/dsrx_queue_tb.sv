// Unit testbench of the queue with the buffer manager: handover, word service, resets and frees.
`timescale 1ns/1ps
`default_nettype none

module dsrx_queue_tb;

    parameter int NUM_CHANNELS = 24;

    localparam int SCQ_CHANNELS = NUM_CHANNELS - 2;   // channels 0 to NUM_CHANNELS-3
    localparam int OFDM_CHANNEL = 30;                  // first of the OFDM channels 30 and 31
    localparam int TOP_CHANNEL  = SCQ_CHANNELS - 1;    // highest SC-QAM channel

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;

    // INGRESS SIDE
    logic        payload_valid = 1'b0;
    logic [63:0] payload_data = '0;
    logic [3:0]  payload_bytes = '0;
    logic        payload_last = 1'b0;
    logic        payload_short = 1'b0;
    logic        decision_valid = 1'b0;
    logic [1:0]  decision_kind = '0;
    logic [4:0]  decision_channel = '0;
    logic [5:0]  decision_cells = '0;
    logic        decision_mpt = 1'b0;
    wire         stored_valid;
    wire [8:0]   stored_first;
    wire [8:0]   stored_last;
    wire [10:0]  stored_length;
    wire         stored_truncated;
    wire         room_ok;
    wire         command_valid;
    wire [63:0]  command_data;

    // BETWEEN THE UNITS
    wire         free_valid;
    wire         free_ready;
    wire [4:0]   free_channel;
    wire [8:0]   free_first;
    wire [8:0]   free_last;
    wire [5:0]   free_count;
    wire         link_read_valid;
    wire         link_read_ready;
    wire [8:0]   link_read_cell;
    wire         link_read_data_valid;
    wire [15:0]  link_read_data;
    wire         link_append_valid;
    wire         link_append_ready;
    wire [8:0]   link_append_cell;
    wire [8:0]   link_append_next;
    wire         read_request;
    wire [1:0]   read_ready;
    wire [1:0]   read_tag;
    wire [8:0]   read_cell;
    wire [2:0]   read_word;
    wire         read_data_valid;
    wire [1:0]   read_data_tag;
    wire [63:0]  read_data;

    // HANDOVER
    logic        handover_valid = 1'b0;
    wire         handover_ready;
    logic [4:0]  handover_channel = '0;
    logic [8:0]  handover_first = '0;
    logic [8:0]  handover_last = '0;
    logic [10:0] handover_length = '0;
    logic        handover_truncated = 1'b0;

    // RELEASE SIDE
    logic        d2_load = 1'b0;
    logic        d4_load = 1'b0;
    logic        d2_reset_core = 1'b0;
    logic        d4_reset_core = 1'b0;
    logic        scq_request_valid = 1'b0;
    logic [4:0]  scq_request_channel = '0;
    logic        scq_request_start = 1'b0;
    wire         scq_response_valid;
    wire         scq_response_null;
    wire [63:0]  scq_response_data;
    wire [31:0]  scq_level;
    logic        ofdm_request_valid = 1'b0;
    logic        ofdm_request_channel = 1'b0;
    logic        ofdm_request_start = 1'b0;
    wire         ofdm_response_valid;
    wire         ofdm_response_null;
    wire [63:0]  ofdm_response_data;
    wire [7:0]   ofdm_response_keep;
    wire         ofdm_response_first;
    wire         ofdm_response_last;
    wire [1:0]   ofdm_level;
    wire [1:0]   ofdm_ready_packet;

    // REGISTER BUS
    logic        register_write = 1'b0;
    logic        register_read = 1'b0;
    logic [15:0] register_address = '0;
    logic [31:0] register_write_data = '0;
    wire         bufmgr_ack;
    wire [31:0]  bufmgr_read_data;
    wire         queue_ack;
    wire [31:0]  queue_read_data;

    dsrx_bufmgr #(.NUM_CHANNELS(NUM_CHANNELS)) u_bufmgr (
        .clk(clk), .reset_n(reset_n), .scan_en(1'b0),
        .payload_valid(payload_valid), .payload_data(payload_data), .payload_bytes(payload_bytes),
        .payload_last(payload_last), .payload_short(payload_short),
        .room_query(1'b0), .room_channel(5'd0), .room_cells(6'd0), .room_ok(room_ok),
        .decision_valid(decision_valid), .decision_kind(decision_kind), .decision_channel(decision_channel),
        .decision_cells(decision_cells), .decision_mpt(decision_mpt),
        .stored_valid(stored_valid), .stored_first(stored_first), .stored_last(stored_last),
        .stored_length(stored_length), .stored_truncated(stored_truncated),
        .command_valid(command_valid), .command_data(command_data),
        .free_valid(free_valid), .free_ready(free_ready), .free_channel(free_channel),
        .free_first(free_first), .free_last(free_last), .free_count(free_count),
        .link_read_valid(link_read_valid), .link_read_ready(link_read_ready), .link_read_cell(link_read_cell),
        .link_read_data_valid(link_read_data_valid), .link_read_data(link_read_data),
        .link_append_valid(link_append_valid), .link_append_ready(link_append_ready),
        .link_append_cell(link_append_cell), .link_append_next(link_append_next),
        .read_request(read_request), .read_ready(read_ready), .read_tag(read_tag), .read_cell(read_cell),
        .read_word(read_word), .read_data_valid(read_data_valid), .read_data_tag(read_data_tag),
        .read_data(read_data),
        .register_write(register_write), .register_read(register_read), .register_address(register_address),
        .register_write_data(register_write_data), .register_ack(bufmgr_ack), .register_read_data(bufmgr_read_data)
    );

    dsrx_queue #(.NUM_CHANNELS(NUM_CHANNELS)) u_queue (
        .clk(clk), .reset_n(reset_n),
        .handover_valid(handover_valid), .handover_ready(handover_ready), .handover_channel(handover_channel),
        .handover_first(handover_first), .handover_last(handover_last), .handover_length(handover_length),
        .handover_truncated(handover_truncated),
        .free_valid(free_valid), .free_ready(free_ready), .free_channel(free_channel),
        .free_first(free_first), .free_last(free_last), .free_count(free_count),
        .link_read_valid(link_read_valid), .link_read_ready(link_read_ready), .link_read_cell(link_read_cell),
        .link_read_data_valid(link_read_data_valid), .link_read_data(link_read_data),
        .link_append_valid(link_append_valid), .link_append_ready(link_append_ready),
        .link_append_cell(link_append_cell), .link_append_next(link_append_next),
        .read_request(read_request), .read_ready(read_ready), .read_tag(read_tag), .read_cell(read_cell),
        .read_word(read_word), .read_data_valid(read_data_valid), .read_data_tag(read_data_tag),
        .read_data(read_data),
        .d2_load(d2_load), .d4_load(d4_load), .d2_reset_core(d2_reset_core), .d4_reset_core(d4_reset_core),
        .scq_request_valid(scq_request_valid), .scq_request_channel(scq_request_channel),
        .scq_request_start(scq_request_start), .scq_response_valid(scq_response_valid),
        .scq_response_null(scq_response_null), .scq_response_data(scq_response_data), .scq_level(scq_level),
        .ofdm_request_valid(ofdm_request_valid), .ofdm_request_channel(ofdm_request_channel),
        .ofdm_request_start(ofdm_request_start), .ofdm_response_valid(ofdm_response_valid),
        .ofdm_response_null(ofdm_response_null), .ofdm_response_data(ofdm_response_data),
        .ofdm_response_keep(ofdm_response_keep), .ofdm_response_first(ofdm_response_first),
        .ofdm_response_last(ofdm_response_last), .ofdm_level(ofdm_level), .ofdm_ready_packet(ofdm_ready_packet),
        .register_write(register_write), .register_read(register_read), .register_address(register_address),
        .register_write_data(register_write_data), .register_ack(queue_ack), .register_read_data(queue_read_data)
    );

    always #4 clk = ~clk;

    // load strobes of the divided clocks, which rise together every fourth core edge
    int phase = 0;
    int core_cycle = 0;
    always @(posedge clk) begin
        phase      <= (phase + 1) % 4;
        d4_load    <= ((phase + 1) % 4 == 0);
        d2_load    <= ((phase + 1) % 2 == 0);
        core_cycle <= core_cycle + 1;
    end

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $time, text);
    endtask

    initial begin
        #30_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // FIFO OVERFLOW
    // The queue FIFOs drop a push when they are full, so every such push is an error.
    `define DROPPED(fifo) (fifo.push && !fifo.into_storage && !fifo.bypass)

    always @(negedge clk) begin
        if (reset_n) begin
            if (`DROPPED(u_queue.u_scq_data)) fail("SC-QAM read word dropped");
            if (`DROPPED(u_queue.u_ofdm_data)) fail("OFDM read word dropped");
            if (`DROPPED(u_queue.u_scq_order)) fail("SC-QAM response dropped");
            if (`DROPPED(u_queue.u_ofdm_order)) fail("OFDM response dropped");
            if (`DROPPED(u_queue.u_scq_engine.u_requests)) fail("SC-QAM request dropped");
            if (`DROPPED(u_queue.u_ofdm_engine.u_requests)) fail("OFDM request dropped");
        end
    end

    `undef DROPPED

    always @(negedge clk) begin
        if (reset_n && ((scq_level >> SCQ_CHANNELS) != 32'd0)) fail("scq_level set for a channel that does not exist");
    end

    int ofdm_request_peak = 0;

    always @(negedge clk)
        if (u_queue.u_ofdm_engine.pending_level > ofdm_request_peak)
            ofdm_request_peak = u_queue.u_ofdm_engine.pending_level;

    // ------------------------------------------------------------------
    // PACKET MODEL
    // ------------------------------------------------------------------

    typedef struct {
        int channel;
        bit mpt;
        int stated;
        int delivered;
        int seed;
        int number;
        int first_cell;
        int last_cell;
        int handed;     // core cycle of the handover
    } packet_t;

    function automatic byte payload_byte(input int seed, input int position);
        int value;
        value = seed * 131 + position * 7 + (position >> 3) * 13;
        return byte'(value ^ (value >> 5));
    endfunction

    // TS words as stored: 24 per TS, the 24th with lanes 4 to 7 zero
    function automatic logic [63:0] ts_word(input packet_t packet, input int ts, input int j);
        logic [63:0] word;
        word = '0;
        for (int lane = 0; lane < ((j == 23) ? 4 : 8); lane++) begin
            word[8*lane +: 8] = payload_byte(packet.seed, 188 * ts + 8 * j + lane);
        end
        return word;
    endfunction

    function automatic logic [63:0] psp_word(input packet_t packet, input int n);
        logic [63:0] word;
        word = '0;
        for (int lane = 0; lane < 8; lane++) begin
            if (8 * n + lane < packet.delivered) word[8*lane +: 8] = payload_byte(packet.seed, 8 * n + lane);
        end
        return word;
    endfunction

    // ------------------------------------------------------------------
    // INGRESS AND HANDOVER
    // ------------------------------------------------------------------

    packet_t sent[$];
    packet_t queued_scq[32][$];
    packet_t queued_ofdm[2][$];
    int      queued_cells = 0;
    int      packet_number = 0;

    task automatic store_packet(input packet_t packet);
        int words;
        sent.push_back(packet);
        @(negedge clk);
        decision_valid   <= 1'b1;
        decision_kind    <= 2'd1;
        decision_channel <= packet.channel[4:0];
        decision_cells   <= packet.mpt ? 6'(3 * (packet.stated / 188)) : 6'((packet.stated + 63) / 64);
        decision_mpt     <= packet.mpt;
        @(negedge clk);
        decision_valid <= 1'b0;
        words = (packet.delivered + 7) / 8;
        for (int w = 0; w < words; w++) begin
            logic [63:0] data;
            int count;
            data  = '0;
            count = 0;
            for (int lane = 0; lane < 8; lane++) begin
                if (8 * w + lane < packet.delivered) begin
                    data[8*lane +: 8] = payload_byte(packet.seed, 8 * w + lane);
                    count++;
                end
            end
            payload_valid <= 1'b1;
            payload_data  <= data;
            payload_bytes <= 4'(count);
            payload_last  <= (w == words - 1);
            payload_short <= (w == words - 1) && (packet.delivered < packet.stated);
            @(negedge clk);
        end
        payload_valid <= 1'b0;
        payload_last  <= 1'b0;
        payload_short <= 1'b0;
        repeat (6) @(negedge clk);
    endtask

    // reorder stand-in: every stored packet is handed over in order
    // While handover_hold is set, handovers wait and then leave back to back, as after a release
    // of several held packets.
    bit handover_discard_scq = 1'b0;
    bit handover_hold = 1'b0;
    int handovers = 0;
    int handover_tickets = 0;
    int handed_over[32];

    initial begin
        forever begin
            @(negedge clk);
            if (stored_valid) begin
                packet_t packet;
                packet = sent.pop_front();
                handover_tickets++;
                fork
                    begin
                        automatic int ticket = handover_tickets - 1;
                        automatic packet_t held = packet;
                        automatic int first = stored_first;
                        automatic int last = stored_last;
                        automatic int length = stored_length;
                        automatic bit truncated = stored_truncated;
                        // handovers follow in store order; a short wait lets reports overlap
                        while (handover_valid || handover_hold || handovers != ticket) @(negedge clk);
                        handover_valid     <= 1'b1;
                        handover_channel   <= held.channel[4:0];
                        handover_first     <= 9'(first);
                        handover_last      <= 9'(last);
                        handover_length    <= 11'(length);
                        handover_truncated <= truncated;
                        #1;
                        while (!handover_ready) begin @(negedge clk); #1; end
                        @(negedge clk);
                        handover_valid <= 1'b0;
                        handovers++;
                        handed_over[held.channel]++;
                        held.first_cell = first;
                        held.last_cell  = last;
                        held.handed     = core_cycle;
                        if (!truncated && !(held.channel < OFDM_CHANNEL && handover_discard_scq)) begin
                            if (held.channel >= OFDM_CHANNEL) queued_ofdm[held.channel - OFDM_CHANNEL].push_back(held);
                            else queued_scq[held.channel].push_back(held);
                        end
                    end
                join_none
            end
        end
    end

    // ------------------------------------------------------------------
    // SC-QAM RELEASE MODEL
    // ------------------------------------------------------------------

    // The models below stand still while the domain reset case runs its own.
    bit release_case = 1'b0;

    // A start is sent alone. When it opens a TS, 23 more requests follow,
    // one per clk_d4 cycle, and every response is checked in order.
    typedef struct {
        int  d4_cycle;
        bit  start;
        int  channel;
        int  j;
    } scq_entry_t;

    scq_entry_t scq_expected[$];
    int  d4_cycle = 0;
    bit  scq_hold = 1'b1;
    int  scq_ts_served = 0;
    int  scq_nulls = 0;
    int  scq_worst = 0;
    int  scq_state = 0;         // 0 idle, 1 start sent, 2 words requested
    int  scq_channel = 0;
    int  scq_next_j = 0;
    int  scq_ts_of[32];
    int  scq_turn = 0;
    int  scq_channels[4] = '{0, 1, 5, TOP_CHANNEL};
    int  scq_abandoned = 0;

    always @(negedge clk) begin
        if (d4_load && !release_case) begin
            d4_cycle++;

            if (scq_response_valid) begin
                if (scq_expected.size() == 0) begin
                    fail("SC-QAM response without a request");
                end else begin
                    scq_entry_t entry;
                    entry = scq_expected.pop_front();
                    if (d4_cycle - entry.d4_cycle > scq_worst) scq_worst = d4_cycle - entry.d4_cycle;
                    if (d4_cycle - entry.d4_cycle > 4) begin
                        fail($sformatf("SC-QAM response after %0d clk_d4 cycles", d4_cycle - entry.d4_cycle));
                    end
                    if ($test$plusargs("trace")) $display("%0t SCQ response channel %0d word %0d null %b data %h",
                                                        $time, entry.channel, entry.j, scq_response_null, scq_response_data);
                    if (entry.start && scq_response_null) begin
                        scq_nulls++;
                        scq_state = 0;
                    end else if (scq_response_null) begin
                        fail($sformatf("SC-QAM null inside a TS of channel %0d", entry.channel));
                    end else if (queued_scq[entry.channel].size() == 0) begin
                        fail($sformatf("SC-QAM word on channel %0d, nothing queued", entry.channel));
                    end else begin
                        logic [63:0] expected;
                        expected = ts_word(queued_scq[entry.channel][0], scq_ts_of[entry.channel], entry.j);
                        if (scq_response_data !== expected) begin
                            fail($sformatf("SC-QAM word %h, expected %h", scq_response_data, expected));
                        end
                        if (entry.start) begin
                            scq_state  = 2;
                            scq_next_j = 1;
                        end
                        if (entry.j == 23) begin
                            scq_ts_served++;
                            scq_ts_of[entry.channel]++;
                            if (scq_ts_of[entry.channel] == queued_scq[entry.channel][0].stated / 188) begin
                                void'(queued_scq[entry.channel].pop_front());
                                scq_ts_of[entry.channel] = 0;
                            end
                        end
                    end
                end
            end

            // A reset of the domain drops whatever is in flight and the rest
            // of every DEPI packet that was started.
            if (d4_reset_core) begin
                scq_expected.delete();
                for (int channel = 0; channel < SCQ_CHANNELS; channel++) begin
                    if (scq_ts_of[channel] != 0 || (scq_state >= 2 && channel == scq_channel)) begin
                        if (queued_scq[channel].size() != 0) void'(queued_scq[channel].pop_front());
                        scq_ts_of[channel] = 0;
                        scq_abandoned++;
                    end
                end
                scq_state = 0;
            end

            scq_request_valid <= 1'b0;
            if (!d4_reset_core && !scq_hold) begin
                scq_entry_t entry;
                entry.d4_cycle = d4_cycle;
                if (scq_state == 0) begin
                    scq_channel = scq_channels[scq_turn % 4];
                    scq_turn++;
                    scq_request_valid   <= 1'b1;
                    scq_request_channel <= 5'(scq_channel);
                    scq_request_start   <= 1'b1;
                    entry.start   = 1'b1;
                    entry.channel = scq_channel;
                    entry.j       = 0;
                    scq_expected.push_back(entry);
                    scq_state = 1;
                end else if (scq_state == 2) begin
                    scq_request_valid   <= 1'b1;
                    scq_request_channel <= 5'(scq_channel);
                    scq_request_start   <= 1'b0;
                    entry.start   = 1'b0;
                    entry.channel = scq_channel;
                    entry.j       = scq_next_j;
                    scq_expected.push_back(entry);
                    scq_next_j++;
                    if (scq_next_j == 24) scq_state = 3;
                end else if (scq_state == 3 && scq_expected.size() == 0) begin
                    scq_state = 0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // OFDM RELEASE MODEL
    // ------------------------------------------------------------------

    // A start is sent alone. Once it opens a packet, requests follow every
    // clk_d2 cycle until the last word is seen, so some arrive after the
    // last word and must return null. With ofdm_burst set the model acts as
    // the release unit does: requests follow the start at once, up to 8
    // outstanding, and after a null start the rest return null too.
    typedef struct {
        bit  start;
        int  channel;
        int  n;
    } ofdm_entry_t;

    ofdm_entry_t ofdm_expected[$];
    bit  ofdm_hold = 1'b1;
    bit  ofdm_burst = 1'b0;
    int  ofdm_state = 0;      // 0 idle, 1 start sent, 2 words requested, 3 last seen, 4 null start seen
    int  ofdm_channel = 0;
    int  ofdm_next = 0;
    int  ofdm_packets_served = 0;
    int  ofdm_extra_nulls = 0;
    bit  ofdm_done = 1'b0;    // last word of the open packet seen
    int  ofdm_abandoned = 0;

    always @(negedge clk) begin
        if (d2_load && !release_case) begin
            if (ofdm_response_valid) begin
                if (ofdm_expected.size() == 0) begin
                    fail("OFDM response without a request");
                end else begin
                    ofdm_entry_t entry;
                    entry = ofdm_expected.pop_front();
                    if ($test$plusargs("trace")) $display("%0t OFDM response channel %0d word %0d start %b null %b first %b last %b keep %h",
                                                        $time, entry.channel, entry.n, entry.start, ofdm_response_null,
                                                        ofdm_response_first, ofdm_response_last, ofdm_response_keep);
                    if (entry.start && ofdm_response_null) begin
                        ofdm_state = ofdm_burst ? 4 : 0;
                    end else if (ofdm_response_null) begin
                        if (ofdm_state != 4) begin
                            if (!ofdm_done) fail("OFDM null inside a packet");
                            ofdm_extra_nulls++;
                        end
                    end else if (ofdm_done) begin
                        fail("OFDM word after the last word");
                    end else if (queued_ofdm[entry.channel].size() == 0) begin
                        fail($sformatf("OFDM word on channel %0d, nothing queued", entry.channel + OFDM_CHANNEL));
                    end else begin
                        packet_t packet;
                        int words;
                        logic [7:0] keep;
                        packet = queued_ofdm[entry.channel][0];
                        words  = (packet.delivered + 7) / 8;
                        keep   = (entry.n == words - 1) ? 8'((16'd1 << (packet.delivered - 8 * entry.n)) - 1) : 8'hFF;
                        if (ofdm_response_data !== psp_word(packet, entry.n)) begin
                            fail($sformatf("OFDM word %h, expected %h", ofdm_response_data, psp_word(packet, entry.n)));
                        end
                        if (ofdm_response_keep !== keep) fail($sformatf("OFDM keep %h, expected %h", ofdm_response_keep, keep));
                        if (ofdm_response_first !== (entry.n == 0)) fail("OFDM first flag");
                        if (ofdm_response_last !== (entry.n == words - 1)) fail("OFDM last flag");
                        if (entry.start) begin
                            ofdm_state = 2;
                            if (!ofdm_burst) ofdm_next = 1;
                            ofdm_done  = 1'b0;
                        end
                        if (entry.n == words - 1) begin
                            ofdm_done = 1'b1;
                            ofdm_packets_served++;
                            void'(queued_ofdm[entry.channel].pop_front());
                            ofdm_state = (ofdm_state == 2) ? 3 : 0;
                        end
                    end
                end
            end
            if ((ofdm_state == 3 || ofdm_state == 4) && ofdm_expected.size() == 0) begin
                ofdm_state = 0;
            end

            if (d2_reset_core) begin
                ofdm_expected.delete();
                if (ofdm_state == 2 && queued_ofdm[ofdm_channel].size() != 0) begin
                    void'(queued_ofdm[ofdm_channel].pop_front());
                    ofdm_abandoned++;
                end
                ofdm_state = 0;
            end

            ofdm_request_valid <= 1'b0;
            if (!d2_reset_core && !ofdm_hold) begin
                ofdm_entry_t entry;
                if (ofdm_state == 0) begin
                    ofdm_channel = (ofdm_channel + 1) % 2;
                    ofdm_request_valid   <= 1'b1;
                    ofdm_request_channel <= ofdm_channel[0];
                    ofdm_request_start   <= 1'b1;
                    entry.start   = 1'b1;
                    entry.channel = ofdm_channel;
                    entry.n       = 0;
                    ofdm_expected.push_back(entry);
                    ofdm_state = 1;
                    ofdm_next  = 1;
                    ofdm_done  = 1'b0;
                end else if ((ofdm_state == 2 || (ofdm_burst && ofdm_state == 1)) &&
                             (!ofdm_burst || ofdm_expected.size() < 8)) begin
                    ofdm_request_valid   <= 1'b1;
                    ofdm_request_channel <= ofdm_channel[0];
                    ofdm_request_start   <= 1'b0;
                    entry.start   = 1'b0;
                    entry.channel = ofdm_channel;
                    entry.n       = ofdm_next;
                    ofdm_expected.push_back(entry);
                    if ($test$plusargs("trace")) $display("%0t OFDM request word %0d", $time, ofdm_next);
                    ofdm_next++;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // DOMAIN RESET CASE MODELS
    // ------------------------------------------------------------------

    // Both models act as the release units do. A channel that is not started is opened only once
    // its level bit is set, a started one at its turn, and a null start answer stops it. A packet
    // leaves its channel's list when its last cell is freed, whether it was sent or purged.
    localparam int HANDOVER_SETTLE = 64;   // core cycles before a handed-over packet counts as queued

    int case_scq[3] = '{4, 6, 7};
    int units_opened[int];      // TS or packets opened, by packet number
    bit packet_purged[int];     // in the middle of its packet at a domain reset
    bit packet_undecided[int];  // its start met a domain reset unanswered

    typedef struct {
        bit start;
        int channel;
        int index;
        int cycle;
    } case_request_t;

    function automatic int opened_of(input int number);
        return units_opened.exists(number) ? units_opened[number] : 0;
    endfunction

    function automatic int units_of(input packet_t packet);
        return (packet.channel >= OFDM_CHANNEL) ? 1 : packet.stated / 188;
    endfunction

    function automatic bit not_kept(input int number);
        return packet_purged.exists(number) || packet_undecided.exists(number);
    endfunction

    // queue of an SC-QAM channel or of an OFDM channel (30 or 31)
    function automatic int list_size(input int channel);
        return (channel >= OFDM_CHANNEL) ? queued_ofdm[channel - OFDM_CHANNEL].size() : queued_scq[channel].size();
    endfunction

    function automatic packet_t list_entry(input int channel, input int index);
        return (channel >= OFDM_CHANNEL) ? queued_ofdm[channel - OFDM_CHANNEL][index] : queued_scq[channel][index];
    endfunction

    // whole TS or packets that no reset can have discarded, handed over before the given cycle
    function automatic int kept_units(input int channel, input int handed_before);
        int units;
        units = 0;
        for (int index = 0; index < list_size(channel); index++) begin
            packet_t packet;
            packet = list_entry(channel, index);
            if (packet.handed < handed_before && !not_kept(packet.number)) units += units_of(packet) - opened_of(packet.number);
        end
        return units;
    endfunction

    // the packet that the next start opens
    function automatic int next_packet(input int channel);
        for (int index = 0; index < list_size(channel); index++) begin
            packet_t packet;
            packet = list_entry(channel, index);
            if (!packet_purged.exists(packet.number) && opened_of(packet.number) < units_of(packet)) return index;
        end
        return -1;
    endfunction

    // At the first sample of a reset, a head packet with a unit opened and its last word not yet
    // requested is purging. One whose start was still unanswered may or may not be, and the frees
    // tell which.
    function automatic void mark_reset(input int channel, input bit start_unanswered, input bit last_requested);
        packet_t head;
        int index;
        if (list_size(channel) != 0) begin
            head = list_entry(channel, 0);
            if (opened_of(head.number) > 0 && (opened_of(head.number) < units_of(head) || !last_requested)) begin
                packet_purged[head.number] = 1'b1;
            end
        end
        index = next_packet(channel);
        if (start_unanswered && index >= 0) begin
            head = list_entry(channel, index);
            if (opened_of(head.number) == 0) packet_undecided[head.number] = 1'b1;
        end
    endfunction

    // SC-QAM
    case_request_t case_scq_requests[$];
    bit      case_scq_run = 1'b0;
    bit      case_scq_started[32];
    bit      case_scq_busy = 1'b0;
    bit      case_scq_in_reset = 1'b0;
    int      case_scq_channel = 0;
    int      case_scq_issued = 0;
    int      case_scq_turn = 0;
    bit      case_scq_open = 1'b0;      // the TS being requested had a whole start answer
    packet_t case_scq_packet;           // packet of the TS being answered
    int      case_scq_ts = 0;
    bit      case_scq_null = 1'b0;      // the TS being answered had a null start
    int      case_scq_began = 0;        // core cycle of the last start request
    int      case_scq_began_channel = -1;
    int      case_scq_starts = 0;
    int      case_scq_null_kept = 0;
    int      case_scq_served = 0;
    bit      case_scq_level_seen[32];
    bit      case_scq_level_flagged[32];
    int      case_scq_level_purging = 0;
    int      case_scq_discarded = 0;
    int      case_scq_kept_freed = 0;

    always @(negedge clk) begin
        if (d4_load && release_case) begin
            if (d4_reset_core) begin
                if (!case_scq_in_reset) begin
                    foreach (case_scq[index]) begin
                        automatic int channel = case_scq[index];
                        automatic bit start_unanswered = 1'b0;
                        foreach (case_scq_requests[entry])
                            if (case_scq_requests[entry].start && case_scq_requests[entry].channel == channel)
                                start_unanswered = 1'b1;
                        mark_reset(channel, start_unanswered,
                                   !(case_scq_busy && case_scq_open && case_scq_channel == channel));
                        case_scq_level_seen[channel]    = 1'b0;
                        case_scq_level_flagged[channel] = 1'b0;
                    end
                end
                case_scq_requests.delete();
                case_scq_busy = 1'b0;
                case_scq_open = 1'b0;
                foreach (case_scq_started[channel]) case_scq_started[channel] = 1'b0;
                scq_request_valid <= 1'b0;
            end else begin
                // ANSWERS
                if (scq_response_valid) begin
                    if (case_scq_requests.size() == 0) begin
                        fail("SC-QAM response without a request");
                    end else begin
                        case_request_t request;
                        request = case_scq_requests.pop_front();
                        if (request.start && scq_response_null) begin
                            int kept;
                            case_scq_null = 1'b1;
                            case_scq_started[request.channel] = 1'b0;
                            kept = kept_units(request.channel, request.cycle - HANDOVER_SETTLE);
                            if (kept > 0) begin
                                case_scq_null_kept++;
                                if (case_scq_null_kept <= 8) begin
                                    fail($sformatf("null start of SC-QAM channel %0d requested at cycle %0d with %0d kept TS queued, %0d packets, ready count %0d, purging %b",
                                                   request.channel, request.cycle, kept, queued_scq[request.channel].size(),
                                                   u_queue.u_scq_engine.ready_count[request.channel],
                                                   u_queue.u_scq_engine.abandon[request.channel]));
                                end else begin
                                    errors++;
                                end
                            end
                        end else if (request.start) begin
                            int index;
                            index = next_packet(request.channel);
                            case_scq_null = 1'b0;
                            if (index < 0) begin
                                fail($sformatf("SC-QAM TS on channel %0d, nothing queued", request.channel));
                                case_scq_null = 1'b1;
                            end else begin
                                case_scq_packet = queued_scq[request.channel][index];
                                case_scq_ts     = opened_of(case_scq_packet.number);
                                units_opened[case_scq_packet.number] = case_scq_ts + 1;
                                packet_undecided.delete(case_scq_packet.number);
                                case_scq_open = case_scq_busy;
                            end
                        end else if (case_scq_null) begin
                            if (!scq_response_null) fail($sformatf("SC-QAM word on channel %0d after a null start", request.channel));
                        end else if (scq_response_null) begin
                            fail($sformatf("SC-QAM null inside a TS of channel %0d", request.channel));
                        end
                        if (!case_scq_null && !scq_response_null) begin
                            logic [63:0] expected;
                            expected = ts_word(case_scq_packet, case_scq_ts, request.index);
                            if (scq_response_data !== expected) begin
                                fail($sformatf("SC-QAM word %0d of TS %0d of packet %0d on channel %0d is %h, expected %h",
                                               request.index, case_scq_ts, case_scq_packet.number, request.channel,
                                               scq_response_data, expected));
                            end
                            if (request.index == 23) case_scq_served++;
                        end
                    end
                end

                // LEVEL WHILE PURGING
                foreach (case_scq[index]) begin
                    automatic int channel = case_scq[index];
                    if (queued_scq[channel].size() != 0 && scq_level[channel]) begin
                        automatic int number = queued_scq[channel][0].number;
                        if (packet_undecided.exists(number)) case_scq_level_seen[channel] = 1'b1;
                        if (packet_purged.exists(number) && !case_scq_level_flagged[channel]) begin
                            case_scq_level_flagged[channel] = 1'b1;
                            case_scq_level_purging++;
                            fail($sformatf("scq_level of channel %0d set while packet %0d is purged", channel, number));
                        end
                    end
                end

                // REQUESTS
                scq_request_valid <= 1'b0;
                if (!case_scq_busy && case_scq_run) begin
                    for (int step = 0; step < 3; step++) begin
                        automatic int channel = case_scq[(case_scq_turn + step) % 3];
                        if (!case_scq_busy && (case_scq_started[channel] || scq_level[channel])) begin
                            case_scq_busy    = 1'b1;
                            case_scq_open    = 1'b0;
                            case_scq_channel = channel;
                            case_scq_issued  = 0;
                            case_scq_turn    = (case_scq_turn + step + 1) % 3;
                            case_scq_started[channel] = 1'b1;
                        end
                    end
                end
                if (case_scq_busy && case_scq_requests.size() < 6) begin
                    case_request_t request;
                    request.start   = (case_scq_issued == 0);
                    request.channel = case_scq_channel;
                    request.index   = case_scq_issued;
                    request.cycle   = core_cycle;
                    case_scq_requests.push_back(request);
                    scq_request_valid   <= 1'b1;
                    scq_request_channel <= 5'(case_scq_channel);
                    scq_request_start   <= request.start;
                    if (request.start) begin
                        case_scq_began         = core_cycle;
                        case_scq_began_channel = case_scq_channel;
                        case_scq_starts++;
                    end
                    case_scq_issued++;
                    if (case_scq_issued == 24) case_scq_busy = 1'b0;
                end
            end
            case_scq_in_reset = d4_reset_core;
        end
    end

    // OFDM
    case_request_t case_ofdm_requests[$];
    bit      case_ofdm_run = 1'b0;
    bit      case_ofdm_started[2];
    bit      case_ofdm_running = 1'b0;
    bit      case_ofdm_in_reset = 1'b0;
    int      case_ofdm_channel = 0;     // 0 or 1
    int      case_ofdm_last = 1;
    int      case_ofdm_issued = 0;
    bit      case_ofdm_open = 1'b0;     // the packet being requested had a whole start answer
    bit      case_ofdm_in_packet = 1'b0;
    packet_t case_ofdm_packet;
    int      case_ofdm_began = 0;
    int      case_ofdm_began_channel = -1;
    int      case_ofdm_starts = 0;
    int      case_ofdm_null_kept = 0;
    int      case_ofdm_served = 0;
    bit      case_ofdm_level_seen[2];
    bit      case_ofdm_level_flagged[2];
    int      case_ofdm_level_purging = 0;
    int      case_ofdm_discarded = 0;
    int      case_ofdm_kept_freed = 0;

    always @(negedge clk) begin
        if (d2_load && release_case) begin
            if (d2_reset_core) begin
                if (!case_ofdm_in_reset) begin
                    for (int slot = 0; slot < 2; slot++) begin
                        automatic bit start_unanswered = 1'b0;
                        automatic int words = (case_ofdm_packet.delivered + 7) / 8;
                        foreach (case_ofdm_requests[entry])
                            if (case_ofdm_requests[entry].start && case_ofdm_requests[entry].channel == slot)
                                start_unanswered = 1'b1;
                        mark_reset(OFDM_CHANNEL + slot, start_unanswered,
                                   !(case_ofdm_running && case_ofdm_open && case_ofdm_channel == slot
                                     && case_ofdm_issued < words));
                        case_ofdm_level_seen[slot]    = 1'b0;
                        case_ofdm_level_flagged[slot] = 1'b0;
                    end
                end
                case_ofdm_requests.delete();
                case_ofdm_running   = 1'b0;
                case_ofdm_open      = 1'b0;
                case_ofdm_in_packet = 1'b0;
                case_ofdm_started   = '{1'b0, 1'b0};
                case_ofdm_last      = 1;
                ofdm_request_valid <= 1'b0;
            end else begin
                // ANSWERS
                if (ofdm_response_valid) begin
                    if (case_ofdm_requests.size() == 0) begin
                        fail("OFDM response without a request");
                    end else begin
                        case_request_t request;
                        request = case_ofdm_requests.pop_front();
                        if (request.start && ofdm_response_null) begin
                            int kept;
                            case_ofdm_in_packet = 1'b0;
                            case_ofdm_started[request.channel] = 1'b0;
                            if (case_ofdm_running && case_ofdm_channel == request.channel) case_ofdm_running = 1'b0;
                            kept = kept_units(OFDM_CHANNEL + request.channel, request.cycle - HANDOVER_SETTLE);
                            if (kept > 0) begin
                                case_ofdm_null_kept++;
                                if (case_ofdm_null_kept <= 8) begin
                                    fail($sformatf("null start of OFDM channel %0d requested at cycle %0d with %0d kept packets queued, depth %0d, purging %b",
                                                   OFDM_CHANNEL + request.channel, request.cycle, kept,
                                                   u_queue.u_ofdm_engine.depth[request.channel],
                                                   u_queue.u_ofdm_engine.abandon[request.channel]));
                                end else begin
                                    errors++;
                                end
                            end
                        end else if (request.start) begin
                            int index;
                            index = next_packet(OFDM_CHANNEL + request.channel);
                            if (index < 0) begin
                                fail($sformatf("OFDM packet on channel %0d, nothing queued", OFDM_CHANNEL + request.channel));
                            end else begin
                                case_ofdm_packet = queued_ofdm[request.channel][index];
                                case_ofdm_in_packet = 1'b1;
                                units_opened[case_ofdm_packet.number] = 1;
                                packet_undecided.delete(case_ofdm_packet.number);
                                case_ofdm_open = case_ofdm_running;
                            end
                        end else if (ofdm_response_null) begin
                            if (case_ofdm_in_packet) fail("OFDM null inside a packet");
                        end else if (!case_ofdm_in_packet) begin
                            fail($sformatf("OFDM word on channel %0d outside a packet", OFDM_CHANNEL + request.channel));
                        end
                        if (case_ofdm_in_packet && !ofdm_response_null) begin
                            int words;
                            logic [7:0] keep;
                            words = (case_ofdm_packet.delivered + 7) / 8;
                            keep  = (request.index == words - 1) ? 8'((16'd1 << (case_ofdm_packet.delivered - 8 * request.index)) - 1)
                                                                : 8'hFF;
                            if (ofdm_response_data !== psp_word(case_ofdm_packet, request.index)
                                || ofdm_response_keep !== keep || ofdm_response_first !== (request.index == 0)
                                || ofdm_response_last !== (request.index == words - 1)) begin
                                fail($sformatf("OFDM word %0d of packet %0d on channel %0d is %h keep %h first %b last %b",
                                               request.index, case_ofdm_packet.number, OFDM_CHANNEL + request.channel,
                                               ofdm_response_data, ofdm_response_keep, ofdm_response_first, ofdm_response_last));
                            end
                            if (ofdm_response_last) begin
                                case_ofdm_in_packet = 1'b0;
                                case_ofdm_served++;
                                if (case_ofdm_running && case_ofdm_channel == request.channel) case_ofdm_running = 1'b0;
                            end
                        end
                    end
                end

                // LEVEL WHILE PURGING
                for (int slot = 0; slot < 2; slot++) begin
                    if (queued_ofdm[slot].size() != 0 && ofdm_level[slot]) begin
                        automatic int number = queued_ofdm[slot][0].number;
                        if (packet_undecided.exists(number)) case_ofdm_level_seen[slot] = 1'b1;
                        if (packet_purged.exists(number) && !case_ofdm_level_flagged[slot]) begin
                            case_ofdm_level_flagged[slot] = 1'b1;
                            case_ofdm_level_purging++;
                            fail($sformatf("ofdm_level of channel %0d set while packet %0d is purged", OFDM_CHANNEL + slot, number));
                        end
                    end
                end

                // REQUESTS
                ofdm_request_valid <= 1'b0;
                if (!case_ofdm_running && case_ofdm_run) begin
                    bit [1:0] eligible;
                    for (int slot = 0; slot < 2; slot++) begin
                        eligible[slot] = case_ofdm_started[slot] ? ofdm_ready_packet[slot] : ofdm_level[slot];
                        case_ofdm_started[slot] = eligible[slot];
                    end
                    if (eligible != 2'b00) begin
                        case_ofdm_channel = (eligible == 2'b11) ? 1 - case_ofdm_last : (eligible[1] ? 1 : 0);
                        case_ofdm_last    = case_ofdm_channel;
                        case_ofdm_running = 1'b1;
                        case_ofdm_open    = 1'b0;
                        case_ofdm_issued  = 0;
                    end
                end
                if (case_ofdm_running && case_ofdm_requests.size() < 8) begin
                    case_request_t request;
                    request.start   = (case_ofdm_issued == 0);
                    request.channel = case_ofdm_channel;
                    request.index   = case_ofdm_issued;
                    request.cycle   = core_cycle;
                    case_ofdm_requests.push_back(request);
                    ofdm_request_valid   <= 1'b1;
                    ofdm_request_channel <= case_ofdm_channel[0];
                    ofdm_request_start   <= request.start;
                    if (request.start) begin
                        case_ofdm_began         = core_cycle;
                        case_ofdm_began_channel = case_ofdm_channel;
                        case_ofdm_starts++;
                    end
                    case_ofdm_issued++;
                end
            end
            case_ofdm_in_reset = d2_reset_core;
        end
    end

    // FREES
    // The queue frees a whole chain at once only for a packet handed over during a reset, and no
    // case packet is. One freed so leaves its list all the same, to keep the models in step.
    always @(negedge clk) begin
        if (release_case && reset_n && free_valid && free_ready && free_count > 6'd1) begin
            automatic int channel = free_channel;
            for (int index = 0; index < list_size(channel); index++) begin
                automatic packet_t packet = list_entry(channel, index);
                if (free_first == packet.first_cell && free_last == packet.last_cell) begin
                    if (channel >= OFDM_CHANNEL) begin
                        queued_ofdm[channel - OFDM_CHANNEL].delete(index);
                        case_ofdm_kept_freed++;
                    end else begin
                        queued_scq[channel].delete(index);
                        case_scq_kept_freed++;
                    end
                    fail($sformatf("packet %0d of channel %0d, handed over at cycle %0d as entry %0d of its queue, freed whole at cycle %0d",
                                   packet.number, channel, packet.handed, index, core_cycle));
                    break;
                end
            end
        end
        if (release_case && reset_n && free_valid && free_ready && free_count == 6'd1) begin
            automatic int channel = free_channel;
            if (list_size(channel) != 0 && free_first == list_entry(channel, 0).last_cell) begin
                automatic packet_t head = list_entry(channel, 0);
                automatic bit purged = packet_purged.exists(head.number)
                                       || (packet_undecided.exists(head.number) && opened_of(head.number) == 0);
                if (channel >= OFDM_CHANNEL) begin
                    automatic int slot = channel - OFDM_CHANNEL;
                    void'(queued_ofdm[slot].pop_front());
                    if (purged) case_ofdm_discarded++;
                    if (packet_undecided.exists(head.number) && purged && case_ofdm_level_seen[slot] && !case_ofdm_level_flagged[slot]) begin
                        case_ofdm_level_flagged[slot] = 1'b1;
                        case_ofdm_level_purging++;
                        fail($sformatf("ofdm_level of channel %0d was set while packet %0d was purged", channel, head.number));
                    end
                end else begin
                    void'(queued_scq[channel].pop_front());
                    if (purged) case_scq_discarded++;
                    if (packet_undecided.exists(head.number) && purged && case_scq_level_seen[channel] && !case_scq_level_flagged[channel]) begin
                        case_scq_level_flagged[channel] = 1'b1;
                        case_scq_level_purging++;
                        fail($sformatf("scq_level of channel %0d was set while packet %0d was purged", channel, head.number));
                    end
                end
                packet_purged.delete(head.number);
                packet_undecided.delete(head.number);
                units_opened.delete(head.number);
            end
        end
    end

    // ------------------------------------------------------------------
    // REGISTERS
    // ------------------------------------------------------------------

    task automatic read_register(input logic [15:0] address, output int value, output bit acked);
        @(negedge clk);
        register_read    <= 1'b1;
        register_address <= address;
        @(negedge clk);
        register_read <= 1'b0;
        value = 0;
        acked = 1'b0;
        for (int t = 0; t < 8; t++) begin
            if (bufmgr_ack || queue_ack) begin
                acked = 1'b1;
                value = bufmgr_ack ? int'(bufmgr_read_data) : int'(queue_read_data);
            end
            @(negedge clk);
        end
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        @(negedge clk);
        register_write      <= 1'b1;
        register_address    <= address;
        register_write_data <= data;
        @(negedge clk);
        register_write <= 1'b0;
    endtask

    // ------------------------------------------------------------------
    // STIMULUS
    // ------------------------------------------------------------------

    function automatic packet_t make_packet(input int channel, input bit mpt, input int stated, input int delivered);
        packet_t packet;
        packet.channel   = channel;
        packet.mpt       = mpt;
        packet.stated    = stated;
        packet.delivered = delivered;
        packet.seed      = 17 + 3 * packet_number;
        packet.number    = packet_number;
        packet_number++;
        return packet;
    endfunction

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while (waited < limit) begin
            bit empty;
            empty = (scq_state <= 1) && (ofdm_state <= 1 || ofdm_state == 4);
            foreach (queued_scq[channel]) if (queued_scq[channel].size() != 0) empty = 1'b0;
            foreach (queued_ofdm[channel]) if (queued_ofdm[channel].size() != 0) empty = 1'b0;
            if (empty && !handover_valid && sent.size() == 0 && handovers == handover_tickets) break;
            @(negedge clk);
            waited++;
        end
        if (waited == limit) fail("queues did not drain");
    endtask

    task automatic check_free(input string when);
        int value;
        bit acked;
        repeat (40) @(negedge clk);
        read_register(16'h0001, value, acked);
        if (!acked || value != 384) fail($sformatf("FREE %0d %s", value, when));
        foreach (scq_channels[index]) begin
            read_register(16'(16'h1009 + 16 * scq_channels[index]), value, acked);
            if (!acked || value != 0) fail($sformatf("DEPTH of channel %0d is %0d %s", scq_channels[index], value, when));
            read_register(16'(16'h1007 + 16 * scq_channels[index]), value, acked);
            if (!acked || value != 0) fail($sformatf("CELLS of channel %0d is %0d %s", scq_channels[index], value, when));
        end
        for (int channel = OFDM_CHANNEL; channel < OFDM_CHANNEL + 2; channel++) begin
            read_register(16'(16'h1009 + 16 * channel), value, acked);
            if (!acked || value != 0) fail($sformatf("DEPTH of channel %0d is %0d %s", channel, value, when));
            read_register(16'(16'h1007 + 16 * channel), value, acked);
            if (!acked || value != 0) fail($sformatf("CELLS of channel %0d is %0d %s", channel, value, when));
        end
    endtask

    // DEPTH of a channel with an open TS, with the release paused
    task automatic check_open_depth(input int channel);
        int value;
        int expected;
        bit acked;
        scq_hold = 1'b1;
        while (scq_expected.size() != 0) @(negedge clk);
        repeat (8) @(negedge clk);
        expected = 0;
        for (int index = 0; index < queued_scq[channel].size(); index++) begin
            expected += 24 * (queued_scq[channel][index].stated / 188);
        end
        expected -= 24 * scq_ts_of[channel] + ((scq_state == 2 && scq_channel == channel) ? scq_next_j : 0);
        read_register(16'(16'h1009 + 16 * channel), value, acked);
        if (!acked || value != expected) begin
            fail($sformatf("DEPTH of channel %0d is %0d in a TS, expected %0d", channel, value, expected));
        end
        scq_hold = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // DOMAIN RESET CASE
    // ------------------------------------------------------------------

    // Each channel of the case keeps four packets stored or queued: 7-TS packets on the SC-QAM
    // channels, packets of 200 to 700 bytes on the OFDM channels.
    localparam int CASE_RESETS = 64;
    bit case_topup = 1'b0;
    int case_stored[32];
    int case_sizes = 0;

    task automatic case_top_up();
        forever begin
            bit stored;
            stored = 1'b0;
            if (case_topup && case_scq_run) begin
                foreach (case_scq[index]) begin
                    automatic int channel = case_scq[index];
                    if (case_stored[channel] - handed_over[channel] + queued_scq[channel].size() < 4) begin
                        case_stored[channel]++;
                        store_packet(make_packet(channel, 1'b1, 1316, 1316));
                        stored = 1'b1;
                    end
                end
            end
            if (case_topup && case_ofdm_run) begin
                for (int channel = OFDM_CHANNEL; channel < OFDM_CHANNEL + 2; channel++) begin
                    if (case_stored[channel] - handed_over[channel] + queued_ofdm[channel - OFDM_CHANNEL].size() < 4) begin
                        automatic int length = 200 + (case_sizes * 137) % 501;
                        case_sizes++;
                        case_stored[channel]++;
                        store_packet(make_packet(channel, 1'b0, length, length));
                        stored = 1'b1;
                    end
                end
            end
            if (!stored) @(negedge clk);
        end
    endtask

    // every channel of the domain started again, nothing left to purge, and kept units queued
    task automatic case_settle(input bit ofdm, output bit settled);
        settled = 1'b0;
        for (int waited = 0; waited < 200_000; waited++) begin
            bit ready;
            ready = 1'b1;
            for (int index = 0; index < (ofdm ? 2 : 3); index++) begin
                automatic int channel = ofdm ? OFDM_CHANNEL + index : case_scq[index];
                if (!(ofdm ? case_ofdm_started[index] : case_scq_started[channel]) || list_size(channel) < 2) ready = 1'b0;
                for (int entry = 0; entry < list_size(channel); entry++)
                    if (not_kept(list_entry(channel, entry).number)) ready = 1'b0;
            end
            if (ready) begin
                settled = 1'b1;
                break;
            end
            @(negedge clk);
        end
    endtask

    // A reset that begins OFFSET core cycles after the next start request of CHANNEL and lasts HOLD
    // cycles, both rounded up to the domain's load cycles. Handovers wait around it, since one that
    // meets the reset is discarded.
    task automatic case_reset(input bit ofdm, input int channel, input int offset, input int hold,
                              output int actual_offset, output int actual_hold);
        int count;
        int began;
        int asserted;

        handover_hold = 1'b1;
        while (handover_valid) @(negedge clk);
        repeat (12) @(negedge clk);

        count = ofdm ? case_ofdm_starts : case_scq_starts;
        forever begin
            @(negedge clk);
            #1;
            if ((ofdm ? case_ofdm_starts : case_scq_starts) != count) begin
                count = ofdm ? case_ofdm_starts : case_scq_starts;
                if ((ofdm ? case_ofdm_began_channel : case_scq_began_channel) == channel) break;
            end
        end
        began = ofdm ? case_ofdm_began : case_scq_began;

        while (core_cycle + 1 < began + offset || !(ofdm ? d2_load : d4_load)) begin
            @(negedge clk);
            #1;
        end
        @(posedge clk);
        if (ofdm) d2_reset_core <= 1'b1;
        else d4_reset_core <= 1'b1;
        @(negedge clk);
        asserted = core_cycle;
        actual_offset = core_cycle - began;

        while (core_cycle + 1 < asserted + hold || !(ofdm ? d2_load : d4_load)) begin
            @(negedge clk);
            #1;
        end
        @(posedge clk);
        if (ofdm) d2_reset_core <= 1'b0;
        else d4_reset_core <= 1'b0;
        @(negedge clk);
        actual_hold = core_cycle - asserted;

        repeat (8) @(negedge clk);
        handover_hold = 1'b0;
    endtask

    task automatic run_reset_case(input bit ofdm);
        int resets;
        int offset_low;
        int offset_high;
        int hold_low;
        int hold_high;
        int waited;
        int value;
        bit acked;
        bit settled;
        string domain;

        domain = ofdm ? "OFDM" : "SC-QAM";
        resets = 0;
        offset_low = 1_000_000;
        offset_high = 0;
        hold_low = 1_000_000;
        hold_high = 0;

        for (int index = 0; index < (ofdm ? 2 : 3); index++) begin
            automatic int channel = ofdm ? OFDM_CHANNEL + index : case_scq[index];
            write_register(16'(16'h1002 + 16 * channel), 32'd1);
            case_stored[channel] = handed_over[channel];
        end
        if (ofdm) case_ofdm_run = 1'b1;
        else case_scq_run = 1'b1;
        case_topup = 1'b1;

        for (int round = 0; round < CASE_RESETS; round++) begin
            int actual_offset;
            int actual_hold;
            case_settle(ofdm, settled);
            if (!settled) begin
                fail($sformatf("%s channels not all started again before reset %0d", domain, round));
                break;
            end
            // a varied run before the reset, so that it finds packets at every stage
            repeat ((round % 6) * 500) @(negedge clk);
            case_reset(ofdm, ofdm ? round % 2 : case_scq[round % 3], (round * 53) % 131, 8 + (round * 29) % 53,
                       actual_offset, actual_hold);
            resets++;
            if (actual_offset < offset_low) offset_low = actual_offset;
            if (actual_offset > offset_high) offset_high = actual_offset;
            if (actual_hold < hold_low) hold_low = actual_hold;
            if (actual_hold > hold_high) hold_high = actual_hold;
        end
        case_settle(ofdm, settled);
        if (!settled) fail($sformatf("%s channels not all started again after the last reset", domain));

        // drain what is left
        case_topup = 1'b0;
        for (waited = 0; waited < 400_000; waited++) begin
            bit empty;
            empty = (sent.size() == 0) && (handovers == handover_tickets) && !handover_valid;
            for (int index = 0; index < (ofdm ? 2 : 3); index++)
                if (list_size(ofdm ? OFDM_CHANNEL + index : case_scq[index]) != 0) empty = 1'b0;
            if (ofdm) empty &= !case_ofdm_running && case_ofdm_requests.size() == 0;
            else empty &= !case_scq_busy && case_scq_requests.size() == 0;
            if (empty) break;
            @(negedge clk);
        end
        if (waited == 400_000) fail($sformatf("%s queues of the reset case did not drain", domain));
        if (ofdm) case_ofdm_run = 1'b0;
        else case_scq_run = 1'b0;

        repeat (40) @(negedge clk);
        read_register(16'h0001, value, acked);
        if (!acked || value != 384) fail($sformatf("FREE %0d after the %s reset case", value, domain));
        for (int index = 0; index < (ofdm ? 2 : 3); index++) begin
            automatic int channel = ofdm ? OFDM_CHANNEL + index : case_scq[index];
            read_register(16'(16'h1009 + 16 * channel), value, acked);
            if (!acked || value != 0) fail($sformatf("DEPTH of channel %0d is %0d after the reset case", channel, value));
            read_register(16'(16'h1007 + 16 * channel), value, acked);
            if (!acked || value != 0) fail($sformatf("CELLS of channel %0d is %0d after the reset case", channel, value));
            write_register(16'(16'h1002 + 16 * channel), ofdm ? 32'd64 : 32'd2);
        end

        $display("%s resets %0d to %0d core cycles after a start request, held %0d to %0d cycles",
                 domain, offset_low, offset_high, hold_low, hold_high);
        if (ofdm) begin
            $display("CASE purge-level OFDM: %0d resets, %0d packets discarded, %0d start requests, %0d null starts with packets queued, %0d level reports while purging, %0d kept packets freed, %0d packets served",
                     resets, case_ofdm_discarded, case_ofdm_starts, case_ofdm_null_kept, case_ofdm_level_purging, case_ofdm_kept_freed, case_ofdm_served);
        end else begin
            $display("CASE purge-level SC-QAM: %0d resets, %0d packets discarded, %0d start requests, %0d null starts with TS queued, %0d level reports while purging, %0d kept packets freed, %0d TS served",
                     resets, case_scq_discarded, case_scq_starts, case_scq_null_kept, case_scq_level_purging, case_scq_kept_freed, case_scq_served);
        end
        if (resets != CASE_RESETS) fail($sformatf("%s reset case ran %0d of %0d resets", domain, resets, CASE_RESETS));
        if ((ofdm ? case_ofdm_discarded : case_scq_discarded) < CASE_RESETS / 2) begin
            fail($sformatf("%s reset case discarded fewer packets than half its resets", domain));
        end
    endtask

    // progress trace with +verbose
    initial begin
        if ($test$plusargs("verbose")) begin
            forever begin
                #50_000;
                $display("%0t free %0d sent %0d scq state %0d ch %0d ts %0d, ofdm state %0d served %0d, queued %0d %0d %0d %0d / %0d %0d",
                         $time, u_bufmgr.free_cells, sent.size(), scq_state, scq_channel, scq_ts_served,
                         ofdm_state, ofdm_packets_served, queued_scq[0].size(), queued_scq[1].size(),
                         queued_scq[5].size(), queued_scq[TOP_CHANNEL].size(), queued_ofdm[0].size(), queued_ofdm[1].size());
            end
        end
    end

    initial begin
        int value;
        bit acked;

        repeat (4) @(negedge clk);
        reset_n = 1'b1;
        scq_hold  = 1'b1;
        ofdm_hold = 1'b1;
        repeat (8) @(negedge clk);

        read_register(16'h1002, value, acked);
        if (!acked || value != 2) fail($sformatf("TARGET of channel 0 reads %0d", value));
        read_register(16'(16'h1002 + 16 * TOP_CHANNEL), value, acked);
        if (!acked || value != 2) fail($sformatf("TARGET of channel %0d reads %0d", TOP_CHANNEL, value));
        read_register(16'(16'h1002 + 16 * OFDM_CHANNEL), value, acked);
        if (!acked || value != 64) fail($sformatf("TARGET of channel %0d reads %0d", OFDM_CHANNEL, value));

        // channel numbers that the build leaves out: no answer, and writes are ignored
        for (int channel = SCQ_CHANNELS; channel < OFDM_CHANNEL; channel++) begin
            write_register(16'(16'h1002 + 16 * channel), 32'd0);
            read_register(16'(16'h1002 + 16 * channel), value, acked);
            if (acked) fail($sformatf("TARGET of channel %0d answered", channel));
            read_register(16'(16'h1009 + 16 * channel), value, acked);
            if (acked) fail($sformatf("DEPTH of channel %0d answered", channel));
        end
        for (int channel = 0; channel < SCQ_CHANNELS; channel++) begin
            read_register(16'(16'h1002 + 16 * channel), value, acked);
            if (!acked || value != 2) fail($sformatf("TARGET of channel %0d reads %0d", channel, value));
        end

        // queue a few packets before the release starts, then check the levels
        store_packet(make_packet(0, 1'b1, 376, 376));
        store_packet(make_packet(1, 1'b1, 188, 188));
        store_packet(make_packet(OFDM_CHANNEL, 1'b0, 600, 600));
        repeat (40) @(negedge clk);
        if (scq_level[0] !== 1'b1) fail("scq_level of channel 0 with 2 TS");
        if (scq_level[1] !== 1'b0) fail("scq_level of channel 1 with 1 TS");
        if (ofdm_level[0] !== 1'b1) fail("ofdm_level of the first OFDM channel with 75 words");
        if (ofdm_ready_packet !== 2'b01) fail("ofdm_ready_packet");
        read_register(16'h1009, value, acked);
        if (value != 48) fail($sformatf("DEPTH of channel 0 is %0d", value));
        // the levels are compared one channel per core cycle
        write_register(16'h1012, 32'd0);
        repeat (40) @(negedge clk);
        if (scq_level[1] !== 1'b1) fail("TARGET 0 does not start the channel");

        // traffic with the release running
        scq_hold  = 1'b0;
        ofdm_hold = 1'b0;
        for (int round = 0; round < 24; round++) begin
            int ts;
            ts = 1 + (round * 3) % 7;
            store_packet(make_packet(scq_channels[round % 4], 1'b1, 188 * ts, 188 * ts));
            store_packet(make_packet(OFDM_CHANNEL + round % 2, 1'b0, 1 + (round * 397) % 1472, 1 + (round * 397) % 1472));
            if (round % 5 == 2) begin
                store_packet(make_packet(scq_channels[(round + 1) % 4], 1'b1, 564, 300));
                store_packet(make_packet(OFDM_CHANNEL + 1, 1'b0, 900, 420));
            end
            while (u_bufmgr.free_cells < 120) @(negedge clk);
        end
        wait_drained(200_000);
        check_free("after normal traffic");
        $display("SC-QAM TS served %0d, nulls %0d, worst latency %0d clk_d4 cycles; OFDM packets %0d, nulls after last %0d",
                 scq_ts_served, scq_nulls, scq_worst, ofdm_packets_served, ofdm_extra_nulls);
        if (ofdm_extra_nulls == 0) fail("no request after an OFDM last word was seen");

        // an append to the cell that is being read, the last one queued on its channel
        scq_hold = 1'b1;
        store_packet(make_packet(TOP_CHANNEL, 1'b1, 188, 188));
        repeat (40) @(negedge clk);
        scq_turn = 3;
        scq_hold = 1'b0;
        while (!(scq_channel == TOP_CHANNEL && scq_state == 2 && scq_next_j == 10)) @(negedge clk);
        check_open_depth(TOP_CHANNEL);
        store_packet(make_packet(TOP_CHANNEL, 1'b1, 188, 188));
        ofdm_hold = 1'b1;
        repeat (40) @(negedge clk);
        store_packet(make_packet(OFDM_CHANNEL + 1, 1'b0, 400, 400));
        repeat (40) @(negedge clk);
        ofdm_channel = 0;
        ofdm_hold = 1'b0;
        while (!(ofdm_channel == 1 && ofdm_state == 2 && ofdm_next == 22)) @(negedge clk);
        store_packet(make_packet(OFDM_CHANNEL + 1, 1'b0, 100, 100));
        wait_drained(200_000);
        check_free("after appends to the cell being read");

        // SC-QAM reset in the middle of a TS of a 3-TS packet, with a handover during the reset
        scq_hold = 1'b1;
        store_packet(make_packet(5, 1'b1, 564, 564));
        store_packet(make_packet(5, 1'b1, 376, 376));
        repeat (40) @(negedge clk);
        scq_turn = 2;
        scq_hold = 1'b0;
        while (!(scq_channel == 5 && scq_state == 2 && scq_next_j == 11)) @(negedge clk);
        while (!d4_load) @(negedge clk);
        @(posedge clk);
        d4_reset_core <= 1'b1;
        handover_discard_scq = 1'b1;
        store_packet(make_packet(1, 1'b1, 188, 188));
        repeat (20) @(negedge clk);
        handover_discard_scq = 1'b0;
        while (!d4_load) @(negedge clk);
        @(posedge clk);
        d4_reset_core <= 1'b0;
        wait_drained(200_000);
        check_free("after an SC-QAM reset");

        // SC-QAM reset for one clk_d4 cycle, with reads in flight and a request right after it
        scq_hold = 1'b1;
        store_packet(make_packet(0, 1'b1, 376, 376));
        store_packet(make_packet(0, 1'b1, 188, 188));
        repeat (40) @(negedge clk);
        scq_turn = 0;
        scq_hold = 1'b0;
        while (!(scq_channel == 0 && scq_state == 2 && scq_next_j == 8)) @(negedge clk);
        while (!d4_load) @(negedge clk);
        @(posedge clk);
        d4_reset_core <= 1'b1;
        repeat (4) @(posedge clk);
        d4_reset_core <= 1'b0;
        wait_drained(200_000);
        check_free("after a one-cycle SC-QAM reset");

        // OFDM reset in the middle of a packet
        ofdm_hold = 1'b1;
        store_packet(make_packet(OFDM_CHANNEL, 1'b0, 1000, 1000));
        store_packet(make_packet(OFDM_CHANNEL, 1'b0, 300, 300));
        repeat (40) @(negedge clk);
        ofdm_channel = 1;
        ofdm_hold = 1'b0;
        while (!(ofdm_state == 2 && ofdm_next == 40)) @(negedge clk);
        while (!d2_load) @(negedge clk);
        @(posedge clk);
        d2_reset_core <= 1'b1;
        repeat (12) @(posedge clk);
        while (!d2_load) @(negedge clk);
        @(posedge clk);
        d2_reset_core <= 1'b0;

        wait_drained(200_000);
        check_free("after the domain resets");

        // OFDM requests ahead of the start response, as the release unit sends them (DR-06). The
        // model polls while nothing is queued. Then 15 short packets are handed over back to back
        // to the idle channel, so that the engine fetches links and appends while the start waits
        // for its first link. No request may be dropped.
        ofdm_burst = 1'b1;
        ofdm_request_peak = 0;
        for (int round = 0; round < 12; round++) begin
            handover_hold = 1'b1;
            for (int k = 0; k < 15; k++)
                store_packet(make_packet(OFDM_CHANNEL, 1'b0, 1 + k % 6, 1 + k % 6));
            repeat (1 + 2 * round) @(negedge clk);
            handover_hold = 1'b0;
            wait_drained(200_000);
        end
        ofdm_burst = 1'b0;
        wait_drained(200_000);
        check_free("after OFDM requests ahead of the start response");
        $display("OFDM requests waiting in the engine: peak %0d", ofdm_request_peak);
        if (ofdm_request_peak <= 5) fail("OFDM request burst never held more than 5 requests");

        // Domain resets while the release fetches a packet, with kept packets queued behind it
        scq_hold  = 1'b1;
        ofdm_hold = 1'b1;
        while (scq_expected.size() != 0 || ofdm_expected.size() != 0) @(negedge clk);
        repeat (8) @(negedge clk);
        release_case = 1'b1;
        fork
            case_top_up();
        join_none
        run_reset_case(1'b0);
        run_reset_case(1'b1);
        release_case = 1'b0;
        scq_state  = 0;
        ofdm_state = 0;

        $display("abandoned DEPI packets: SC-QAM %0d, OFDM %0d", scq_abandoned, ofdm_abandoned);
        if (scq_abandoned != 2 || ofdm_abandoned != 1) fail("a reset did not catch a packet in the middle");
        if (scq_ts_served < 60) fail("too few TS served");
        if (ofdm_packets_served < 20) fail("too few OFDM packets served");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
