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
    always @(posedge clk) begin
        phase   <= (phase + 1) % 4;
        d4_load <= ((phase + 1) % 4 == 0);
        d2_load <= ((phase + 1) % 2 == 0);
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
        if (d4_load) begin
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
        if (d2_load) begin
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
