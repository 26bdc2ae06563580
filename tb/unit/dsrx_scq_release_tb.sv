// Testbench for the SC-QAM release with a behavioural model of the queue side.
`timescale 1ns/1ps
module dsrx_scq_release_tb;

    parameter int NUM_CHANNELS = 24;
    localparam int CHANNELS = NUM_CHANNELS - 2;
    localparam int ACTIVE = CHANNELS - 2;    // channels given a rate, the last two stay at 0
    localparam int GROUP = (ACTIVE - 8) / 2; // channels fed above and below their rate
    localparam int PHASE_CHANNEL = ACTIVE - 1;
    localparam int LAP = 32;                 // cycles between two visits of a channel
    localparam int STAGES = 3;               // longest model latency
    localparam int CYCLES = 700000;
    localparam int NEVER = 1000000;          // a target that is never reached
    localparam int UNDERFLOW_DELAY = 48;     // cycles from a null start answer to UNDERFLOWS
    localparam logic [63:0] NULL_FIRST = 64'hFFFF_FFFF_10FF_1F47;
    localparam logic [63:0] NULL_LAST = 64'h0000_0000_FFFF_FFFF;

    reg clk = 1'b0;
    always #16.276 clk = ~clk;

    reg         reset_n = 1'b0;
    reg         domain_reset = 1'b1;
    reg         scq_ready = 1'b1;
    wire [63:0] scq_data;
    wire [4:0]  scq_channel;
    wire        scq_sop;
    wire        scq_eop;
    wire        scq_valid;
    wire        scq_request_valid;
    wire [4:0]  scq_request_channel;
    wire        scq_request_start;
    reg         scq_response_valid = 1'b0;
    reg         scq_response_null = 1'b0;
    reg  [63:0] scq_response_data = 64'd0;
    reg  [31:0] scq_level = 32'd0;
    reg         scq_config_write = 1'b0;
    reg         scq_config_read = 1'b0;
    reg  [8:0]  scq_config_address = 9'd0;
    reg  [31:0] scq_config_data = 32'd0;
    wire [31:0] scq_config_read_data;

    dsrx_scq_release #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .domain_reset         (domain_reset),
        .scq_data             (scq_data),
        .scq_channel          (scq_channel),
        .scq_sop              (scq_sop),
        .scq_eop              (scq_eop),
        .scq_valid            (scq_valid),
        .scq_ready            (scq_ready),
        .scq_request_valid    (scq_request_valid),
        .scq_request_channel  (scq_request_channel),
        .scq_request_start    (scq_request_start),
        .scq_response_valid   (scq_response_valid),
        .scq_response_null    (scq_response_null),
        .scq_response_data    (scq_response_data),
        .scq_level            (scq_level),
        .scq_config_write     (scq_config_write),
        .scq_config_read      (scq_config_read),
        .scq_config_address   (scq_config_address),
        .scq_config_data      (scq_config_data),
        .scq_config_read_data (scq_config_read_data)
    );

    int errors = 0;
    int cycle_count = 0;

    always @(posedge clk) cycle_count++;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, what);
    endtask

    // The ring case prints its own first ten errors, whatever came before it.
    int ring_messages = 0;

    task automatic ring_fail(input string what);
        errors++;
        ring_messages++;
        if (ring_messages <= 10) $display("ERROR %0t: ring: %s", $time, what);
    endtask

    function automatic logic [63:0] ts_word(input int channel, input int sequence_number,
                                            input int index);
        if (index == 23) return {32'd0, 8'(channel), 16'(sequence_number), 8'(index)};
        return {8'(channel), 16'(sequence_number), 8'(index), 24'hA5C3E1, 8'h47};
    endfunction

    // QUEUE MODEL
    int  queued [CHANNELS];            // whole TS waiting
    int  next_open [CHANNELS];         // sequence number of the next TS to open
    int  open_word [CHANNELS];         // next word of the open TS, -1 when none is open
    int  null_starts [CHANNELS];
    int  null_start_channel [$];       // every null start answered, with its cycle
    int  null_start_cycle [$];
    int  start_requests [CHANNELS];
    int  requests_in_ts [CHANNELS];
    real feed_probability [CHANNELS];
    int  target [CHANNELS];
    bit  waiting [CHANNELS];           // a null start was answered and the level stayed low

    reg        pipe_valid [STAGES];
    reg        pipe_null [STAGES];
    reg [63:0] pipe_data [STAGES];

    bit model_enable = 1'b0;
    int latency = 2;                   // model cycles, 2 gives four cycles from request to entry

    always @(posedge clk) begin
        automatic reg        answer_valid = 1'b0;
        automatic reg        answer_null = 1'b0;
        automatic reg [63:0] answer_data = 64'd0;
        automatic int        c = int'(scq_request_channel);

        // A domain reset makes the queue drop what its channels hold, and a request that meets
        // it is not answered. Every channel then waits for its target again.
        if (domain_reset) begin
            for (int k = 0; k < CHANNELS; k++) begin
                requests_in_ts[k] = 0;
                open_word[k] = -1;
                queued[k] = 0;
                waiting[k] = (target[k] > 0);
            end
        end

        if (scq_request_valid && reset_n && !domain_reset) begin
            answer_valid = 1'b1;
            if (c >= CHANNELS) fail($sformatf("request for channel %0d", c));
            else if (scq_request_start) begin
                if (requests_in_ts[c] != 0 && requests_in_ts[c] != 24)
                    fail($sformatf("start after %0d requests on channel %0d", requests_in_ts[c], c));
                requests_in_ts[c] = 1;
                start_requests[c]++;
                if (waiting[c]) fail($sformatf("channel %0d asked before reaching its target", c));
                if (queued[c] > 0) begin
                    queued[c]--;
                    open_word[c] = 1;
                    answer_data = ts_word(c, next_open[c], 0);
                    next_open[c]++;
                end else begin
                    answer_null = 1'b1;
                    open_word[c] = -1;
                    null_starts[c]++;
                    null_start_channel.push_back(c);
                    null_start_cycle.push_back(cycle_count);
                    waiting[c] = (queued[c] < target[c]);
                end
            end else begin
                requests_in_ts[c]++;
                if (requests_in_ts[c] > 24) fail($sformatf("25th request on channel %0d", c));
                if (open_word[c] < 0) begin
                    answer_null = 1'b1;
                end else begin
                    answer_data = ts_word(c, next_open[c] - 1, open_word[c]);
                    open_word[c] = (open_word[c] == 23) ? -1 : open_word[c] + 1;
                end
            end
        end

        scq_response_valid <= pipe_valid[STAGES-1];
        scq_response_null <= pipe_null[STAGES-1];
        scq_response_data <= pipe_data[STAGES-1];
        for (int s = STAGES - 1; s > 0; s--) begin
            pipe_valid[s] <= pipe_valid[s-1];
            pipe_null[s] <= pipe_null[s-1];
            pipe_data[s] <= pipe_data[s-1];
        end
        pipe_valid[0] <= 1'b0;
        pipe_valid[STAGES-latency] <= answer_valid;
        pipe_null[STAGES-latency] <= answer_null;
        pipe_data[STAGES-latency] <= answer_data;

        // New TS arrive after the answers, and the level follows the queue.
        for (int k = 0; k < CHANNELS; k++) begin
            if (model_enable && $urandom_range(0, 999999) < feed_probability[k] * 1.0e6)
                queued[k]++;
            scq_level[k] <= (queued[k] >= target[k]);
            if (queued[k] >= target[k]) waiting[k] = 1'b0;
        end
    end

    // Null starts the model answered up to a given cycle.
    function automatic int null_starts_until(input int channel, input int last_cycle);
        int count = 0;
        for (int i = 0; i < null_start_channel.size(); i++)
            if (null_start_channel[i] == channel && null_start_cycle[i] <= last_cycle) count++;
        return count;
    endfunction

    // OUTPUT CHECKER
    int  word_in_ts = 0;
    int  ts_channel = 0;
    bit  ts_is_null = 1'b0;
    int  ts_sequence = 0;
    int  expected_sequence [CHANNELS];
    int  real_ts [CHANNELS];
    int  null_ts [CHANNELS];
    int  words_out = 0;
    int  ts_order [$];                 // channel of every TS, in port order

    always @(posedge clk) begin
        if (!reset_n || domain_reset) begin
            word_in_ts = 0;
            for (int k = 0; k < CHANNELS; k++) expected_sequence[k] = -1;
        end else if (scq_valid && scq_ready) begin
            words_out++;
            if (word_in_ts == 0) begin
                if (!scq_sop) fail("TS without sop");
                ts_channel = int'(scq_channel);
                ts_is_null = (scq_data == NULL_FIRST);
                ts_sequence = int'(scq_data[55:40]);
                ts_order.push_back(ts_channel);
                if (ts_channel >= CHANNELS) fail($sformatf("word on channel %0d", ts_channel));
                else if (ts_is_null) null_ts[ts_channel]++;
                else begin
                    if (expected_sequence[ts_channel] >= 0 &&
                        ts_sequence != expected_sequence[ts_channel])
                        fail($sformatf("channel %0d sent TS %0d, expected %0d", ts_channel,
                                       ts_sequence, expected_sequence[ts_channel]));
                    expected_sequence[ts_channel] = ts_sequence + 1;
                    real_ts[ts_channel]++;
                end
            end else if (scq_sop) begin
                fail("sop inside a TS");
            end
            if (int'(scq_channel) != ts_channel) fail("channel changed inside a TS");
            if (ts_is_null) begin
                if (word_in_ts == 23 && scq_data !== NULL_LAST) fail("bad last null word");
                if (word_in_ts > 0 && word_in_ts < 23 && scq_data !== '1) fail("bad null word");
            end else if (scq_data !== ts_word(ts_channel, ts_sequence, word_in_ts)) begin
                fail($sformatf("channel %0d TS %0d word %0d is %h", ts_channel, ts_sequence,
                               word_in_ts, scq_data));
            end
            if (scq_eop !== (word_in_ts == 23)) fail("eop misplaced");
            word_in_ts = (word_in_ts + 1) % 24;
        end
    end

    // The port reads zero whenever valid is low. The port registers clear at the first edge of a
    // domain reset, and queue requests stop one cycle into it.
    reg domain_reset_seen = 1'b0;
    always @(negedge clk) begin
        if (reset_n && !scq_valid && (scq_data != 64'd0 || scq_channel != 5'd0 || scq_sop ||
                                      scq_eop))
            fail("port not zero while valid is low");
        if (domain_reset_seen && domain_reset && scq_valid) fail("port valid during domain reset");
        if (domain_reset_seen && domain_reset && scq_request_valid)
            fail("queue request during domain reset");
    end
    always @(posedge clk) domain_reset_seen <= domain_reset;

    int domain_resets = 0;
    always @(posedge clk) if (domain_reset && !domain_reset_seen) domain_resets++;

    // CONFIGURATION ACCESS
    // Accesses follow the configuration side: each is held for one cycle and followed by an
    // idle cycle, and read data is taken shortly after the edge that captured the read.
    task automatic config_write(input int channel, input int register, input int value);
        @(posedge clk);
        scq_config_write <= 1'b1;
        scq_config_address <= {5'(channel), 4'(register)};
        scq_config_data <= value;
        @(posedge clk);
        scq_config_write <= 1'b0;
    endtask

    task automatic config_read(input int channel, input int register, output int value,
                               output int read_cycle);
        @(posedge clk);
        scq_config_read <= 1'b1;
        scq_config_address <= {5'(channel), 4'(register)};
        @(posedge clk);
        scq_config_read <= 1'b0;
        read_cycle = cycle_count;
        @(negedge clk);
        value = scq_config_read_data;
    endtask

    task automatic set_rate(input int channel, input int value);
        config_write(channel, 3, value);
    endtask

    // ACCESS AT A CHOSEN PHASE
    // An access set up at a falling edge is captured at the next rising edge, and the place of
    // that edge in the lap is its phase. Each access is followed by an idle cycle, as on the
    // configuration side, so back-to-back accesses are captured two cycles apart.
    function automatic int coming_phase();
        return (cycle_count + 1) % LAP;
    endfunction

    task automatic wait_phase(input int phase);
        @(negedge clk);
        while (coming_phase() != phase) @(negedge clk);
    endtask

    task automatic phase_write(input int channel, input int register, input int value);
        scq_config_write = 1'b1;
        scq_config_address = {5'(channel), 4'(register)};
        scq_config_data = value;
        @(negedge clk);
        scq_config_write = 1'b0;
        @(negedge clk);
    endtask

    task automatic phase_read(input int channel, input int register, output int value,
                              output int phase);
        phase = coming_phase();
        scq_config_read = 1'b1;
        scq_config_address = {5'(channel), 4'(register)};
        @(negedge clk);
        value = scq_config_read_data;
        scq_config_read = 1'b0;
        @(negedge clk);
    endtask

    // UNDERFLOWS of a channel against the model. Counting lags the answer by up to a lap, so the
    // register must lie between the answers of UNDERFLOW_DELAY cycles ago and those of now.
    task automatic check_underflows(input int channel);
        int value;
        int read_cycle;
        int low;
        int high;
        config_read(channel, 6, value, read_cycle);
        low = null_starts_until(channel, read_cycle - UNDERFLOW_DELAY);
        high = null_starts_until(channel, read_cycle);
        if (value < low || value > high)
            fail($sformatf("channel %0d UNDERFLOWS %0d, model between %0d and %0d", channel,
                           value, low, high));
    endtask

    // SLOT COUNTING
    int sent_before [CHANNELS];

    task automatic start_window();
        for (int c = 0; c < CHANNELS; c++) sent_before[c] = real_ts[c] + null_ts[c];
    endtask

    // Slots over a window are visits times 32 times the trimmed rate, in units of 2^24.
    task automatic check_window(input int channel, input int cycles, input int trimmed,
                                input int tolerance, input string what);
        real expected = real'(cycles) * real'(trimmed) / 16777216.0;
        int  got = real_ts[channel] + null_ts[channel] - sent_before[channel];
        if (got < expected - tolerance || got > expected + tolerance)
            fail($sformatf("%s: channel %0d sent %0d TS, expected %0.1f", what, channel, got,
                           expected));
    endtask

    function automatic int trim_up(input int rate);
        return rate + rate / 64;
    endfunction

    function automatic int trim_down(input int rate);
        return rate - rate / 64;
    endfunction

    // A trim of one unit is far below what slot counts can show, so the rate that the engine
    // adds at each visit of the three trim channels is compared with the expected value.
    bit trim_watch = 1'b0;
    int trim_visits = 0;

    always @(negedge clk) begin
        if (trim_watch && (dut.visit == 5 || dut.visit == 7 || dut.visit == 12)) begin
            automatic int expected = (dut.visit == 5) ? trim_up(131072) :
                                     (dut.visit == 12) ? trim_down(131072) : 131072;
            trim_visits++;
            if (int'(dut.trimmed_rate) != expected)
                fail($sformatf("channel %0d adds %0d per visit, expected %0d", dut.visit,
                               dut.trimmed_rate, expected));
        end
    end

    // The reset ends in the cycle that visits PHASE_CHANNEL, so that its next visit comes a whole
    // lap after the release. The reset is driven at falling edges to make its cycles exact.
    task automatic slot_phase(input int reset_cycles);
        automatic int sent = null_ts[PHASE_CHANNEL];
        automatic int visits = 0;
        while (null_ts[PHASE_CHANNEL] == sent) @(posedge clk);
        repeat (5 * LAP) @(posedge clk);
        @(negedge clk);
        while (int'(dut.visit) != (PHASE_CHANNEL + 1 - reset_cycles + LAP) % LAP) @(negedge clk);
        domain_reset = 1'b1;
        repeat (reset_cycles) @(negedge clk);
        domain_reset = 1'b0;
        while (!dut.pending[PHASE_CHANNEL]) begin
            if (dut.visit == PHASE_CHANNEL) visits++;
            @(negedge clk);
        end
        if (visits != 8)
            fail($sformatf("slot due at visit %0d after a domain reset of %0d cycles", visits,
                           reset_cycles));
    endtask

    // Distinct rates below 2^19 for every write of the ring case
    function automatic int ring_value(input int write_number);
        return 1 + 229 * write_number;
    endfunction

    // Use of both underflow holding slots, which only bursts of underflows reach
    int both_held = 0;
    always @(posedge clk) if (dut.underflow_held == 2'b11) both_held++;

    int value;
    int read_cycle;
    int rates [CHANNELS];
    int underflow_base [CHANNELS];
    int model_base [CHANNELS];
    int busy_words;
    int served_before [CHANNELS];
    int underflow_goal [CHANNELS];
    bit underflow_done [CHANNELS];
    int ring_rate [CHANNELS];              // RATE last written, as the case expects it to read
    bit [LAP-1:0] rate_read_phases [CHANNELS];
    bit [LAP-1:0] underflow_read_phases [CHANNELS];
    bit [LAP-1:0] write_phases [CHANNELS];
    int ring_writes = 0;
    int lost_at_phase [LAP] = '{default: 0};
    int ring_lost = 0;
    int ring_changed = 0;
    int ring_underflows_wrong = 0;
    int ring_absent_wrong = 0;
    int read_phase;
    int ring_sent [CHANNELS];              // TS of every channel up to the end of the ring case
    int trim_underflows;
    int nulls_before;
    int starts_before;

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            queued[c] = 0;
            next_open[c] = 0;
            open_word[c] = -1;
            null_starts[c] = 0;
            start_requests[c] = 0;
            requests_in_ts[c] = 0;
            target[c] = NEVER;
            waiting[c] = 1'b0;
            expected_sequence[c] = -1;
            real_ts[c] = 0;
            null_ts[c] = 0;
            feed_probability[c] = 0.0;
        end
        for (int s = 0; s < STAGES; s++) begin
            pipe_valid[s] = 1'b0;
            pipe_null[s] = 1'b0;
            pipe_data[s] = '0;
        end

        repeat (3) @(posedge clk);
        reset_n = 1'b1;

        // REGISTERS
        // Rates read zero after reset.
        for (int c = CHANNELS - 1; c > CHANNELS - 13; c--) begin
            config_read(c, 3, value, read_cycle);
            if (value != 0) fail($sformatf("RATE of channel %0d read %h just after reset", c,
                                           value));
        end
        repeat (10) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
            config_read(c, 3, value, read_cycle);
            if (value != 0) fail($sformatf("RATE of channel %0d read %h after reset", c, value));
        end

        config_write(3, 3, 32'hFF12_3456);
        config_read(3, 3, value, read_cycle);
        if (value != 32'h0012_3456) fail($sformatf("RATE read back %h", value));
        config_read(3, 6, value, read_cycle);
        if (value != 0) fail("UNDERFLOWS not zero after reset");
        config_read(3, 2, value, read_cycle);
        if (value != 0) fail("unowned register read not zero");
        for (int c = CHANNELS; c < 32; c++) begin
            config_write(c, 3, 32'h1234);
            config_read(c, 3, value, read_cycle);
            if (value != 0) fail($sformatf("RATE of channel %0d, which is not SC-QAM, not zero", c));
        end

        // Writes two cycles apart meet the ring at even and odd entries in turn. The second pass
        // starts one cycle later, which puts every channel at the other kind of entry.
        for (int pass = 0; pass < 2; pass++) begin
            repeat (pass) @(posedge clk);
            for (int c = 0; c < CHANNELS; c++) set_rate(c, 24'h10_0000 * pass + 1000 * c + 7);
            for (int c = 0; c < CHANNELS; c++) begin
                config_read(c, 3, value, read_cycle);
                if (value != 24'h10_0000 * pass + 1000 * c + 7)
                    fail($sformatf("pass %0d: RATE of channel %0d read %0d", pass, c, value));
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            set_rate(c, 32'h5A_5A5A ^ c);
            config_read(c, 3, value, read_cycle);
            if (value != (32'h5A_5A5A ^ c))
                fail($sformatf("RATE of channel %0d read %h after its write", c, value));
        end
        for (int c = 0; c < CHANNELS; c++) set_rate(c, 0);
        @(posedge clk);
        domain_reset <= 1'b0;
        repeat (100) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++)
            if (real_ts[c] + null_ts[c] != 0) fail($sformatf("channel %0d sent at RATE 0", c));

        // PACING
        // No channel starts, so every slot is a null TS made here at the plain rate. Each rate is
        // written at a phase of its own, so that a write which lands in the entry of another
        // channel shows in the slot counts.
        for (int c = 0; c < ACTIVE; c++) begin
            rates[c] = 2000 + 811 * c;
            wait_phase((7 * c + 3) % LAP);
            phase_write(c, 3, rates[c]);
        end
        repeat (1000) @(posedge clk);
        start_window();
        repeat (131072) @(posedge clk);
        for (int c = 0; c < ACTIVE; c++) check_window(c, 131072, rates[c], 2, "plain rate");
        for (int c = ACTIVE; c < CHANNELS; c++)
            if (real_ts[c] + null_ts[c] != 0) fail($sformatf("disabled channel %0d sent", c));
        for (int c = 0; c < CHANNELS; c++) begin
            if (real_ts[c] != 0) fail($sformatf("channel %0d sent data before its start", c));
            if (start_requests[c] != 0) fail($sformatf("channel %0d asked before its start", c));
        end
        for (int c = 0; c < ACTIVE; c++) set_rate(c, 0);
        repeat (200) @(posedge clk);

        // RING ACCESS AT EVERY PHASE
        // Every channel first underflows a count of its own at TARGET 0 on an empty queue, so
        // that no two channels read alike. The pending slot of each channel is served after its
        // rate drops, and TARGET is then set out of reach, so that no later slot starts a channel.
        for (int c = 0; c < CHANNELS; c++) begin
            target[c] = 0;
            queued[c] = 0;
            underflow_goal[c] = null_starts[c] + 2 * (c + 1);
            underflow_done[c] = 1'b0;
        end
        for (int c = 0; c < CHANNELS; c++) set_rate(c, 524287);
        begin
            automatic int left = CHANNELS;
            automatic int waited = 0;
            while (left > 0 && waited < 100000) begin
                @(posedge clk);
                waited++;
                for (int c = 0; c < CHANNELS; c++) begin
                    if (!underflow_done[c] && null_starts[c] >= underflow_goal[c]) begin
                        set_rate(c, 0);
                        underflow_done[c] = 1'b1;
                        left--;
                    end
                end
            end
            for (int c = 0; c < CHANNELS; c++) begin
                if (!underflow_done[c]) begin
                    ring_fail($sformatf("channel %0d underflowed %0d times in %0d cycles, %0d expected", c,
                                        null_starts[c] - underflow_goal[c] + 2 * (c + 1), waited, 2 * (c + 1)));
                    set_rate(c, 0);
                end
            end
        end
        repeat (600) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) target[c] = NEVER;
        repeat (100) @(posedge clk);

        // Each channel is written at every phase of the lap, the next channel two cycles later
        // and a channel that does not exist two cycles after that. RATE and UNDERFLOWS of every
        // channel are then read back, each at a phase that moves with the write phase. A wrong
        // RATE is counted once and then taken as the value to expect.
        for (int c = 0; c < CHANNELS; c++) begin
            phase_read(c, 3, ring_rate[c], read_phase);
            if (ring_rate[c] != 0) begin
                ring_lost++;
                ring_fail($sformatf("RATE of channel %0d reads %0d after a write of 0", c, ring_rate[c]));
            end
            rate_read_phases[c] = '0;
            underflow_read_phases[c] = '0;
            write_phases[c] = '0;
        end
        for (int phase = 0; phase < LAP; phase++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                automatic int next = (c + 1) % CHANNELS;
                automatic int absent = CHANNELS + (phase + c) % (32 - CHANNELS);

                wait_phase(phase);
                write_phases[c][coming_phase()] = 1'b1;
                phase_write(c, 3, ring_value(ring_writes));
                ring_rate[c] = ring_value(ring_writes);
                phase_write(next, 3, ring_value(ring_writes + 1));
                ring_rate[next] = ring_value(ring_writes + 1);
                phase_write(absent, 3, ring_value(ring_writes + 2));
                ring_writes += 3;

                for (int k = 0; k < CHANNELS; k++) begin
                    phase_read(k, 3, value, read_phase);
                    rate_read_phases[k][read_phase] = 1'b1;
                    if (value != ring_rate[k]) begin
                        if (k == c || k == next) begin
                            ring_lost++;
                            lost_at_phase[(k == c) ? phase : (phase + 2) % LAP]++;
                            ring_fail($sformatf("RATE of channel %0d written at phase %0d reads %0d, expected %0d",
                                                k, (k == c) ? phase : (phase + 2) % LAP, value, ring_rate[k]));
                        end else begin
                            ring_changed++;
                            ring_fail($sformatf("RATE of channel %0d reads %0d, expected %0d, after writes of channels %0d, %0d and %0d at phase %0d",
                                                k, value, ring_rate[k], c, next, absent, phase));
                        end
                        ring_rate[k] = value;
                    end
                    phase_read(k, 6, value, read_phase);
                    underflow_read_phases[k][read_phase] = 1'b1;
                    if (value != null_starts[k]) begin
                        ring_underflows_wrong++;
                        ring_fail($sformatf("UNDERFLOWS of channel %0d reads %0d at phase %0d, model %0d",
                                            k, value, read_phase, null_starts[k]));
                    end
                end
                phase_read(absent, 3, value, read_phase);
                if (value != 0) begin
                    ring_absent_wrong++;
                    ring_fail($sformatf("RATE of channel %0d, which is not SC-QAM, reads %0d", absent, value));
                end
                phase_read(absent, 6, value, read_phase);
                if (value != 0) begin
                    ring_absent_wrong++;
                    ring_fail($sformatf("UNDERFLOWS of channel %0d, which is not SC-QAM, reads %0d", absent, value));
                end
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (~write_phases[c] != '0 || ~rate_read_phases[c] != '0 || ~underflow_read_phases[c] != '0)
                ring_fail($sformatf("channel %0d written at phases %h, RATE read at %h, UNDERFLOWS at %h",
                                    c, write_phases[c], rate_read_phases[c], underflow_read_phases[c]));
        end
        $display("CASE ring-phase: %0d writes, %0d lost, %0d changed another channel, %0d UNDERFLOWS reads wrong, %0d reads of absent channels not zero",
                 ring_writes, ring_lost, ring_changed, ring_underflows_wrong, ring_absent_wrong);
        if (ring_lost != 0) begin
            string text = "";
            foreach (lost_at_phase[p]) if (lost_at_phase[p] != 0) text = {text, $sformatf(" %0d:%0d", p, lost_at_phase[p])};
            $display("CASE ring-phase: writes lost at phase:count%s", text);
        end
        for (int c = 0; c < CHANNELS; c++) set_rate(c, 0);
        repeat (600) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) ring_sent[c] = real_ts[c] + null_ts[c];

        // Trim. Channel 5 stays started above its target, channel 12 started below it, and
        // channel 7 never starts.
        target[5] = 2;
        target[12] = 2;
        queued[5] = 2000;
        queued[12] = 2000;
        trim_underflows = null_starts[5] + null_starts[12];
        set_rate(5, 131072);
        set_rate(12, 131072);
        set_rate(7, 131072);
        repeat (400) @(posedge clk);
        target[12] = NEVER;
        repeat (100) @(posedge clk);
        start_window();
        trim_watch = 1'b1;
        repeat (65536) @(posedge clk);
        trim_watch = 1'b0;
        if (trim_visits != 3 * 2048) fail($sformatf("%0d trimmed visits seen", trim_visits));
        check_window(5, 65536, trim_up(131072), 2, "trim above target");
        check_window(12, 65536, trim_down(131072), 2, "trim below target");
        check_window(7, 65536, 131072, 2, "not started");
        if (null_starts[5] + null_starts[12] != trim_underflows) fail("underflow while trimming");
        set_rate(5, 0);
        set_rate(12, 0);
        set_rate(7, 0);
        repeat (200) @(posedge clk);

        // START AT TARGET
        // Channel 9 sends null TS until three TS are queued, sends those three, underflows
        // once and waits again. Channels 10 to 17 have TARGET 0 and underflow at every slot,
        // one after another, so that both holding slots of the underflow counting are used.
        target[9] = 3;
        for (int c = 10; c < 18; c++) target[c] = 0;
        for (int c = 9; c < 18; c++) begin
            queued[c] = 0;
            model_base[c] = null_starts[c];
            sent_before[c] = null_ts[c] - start_requests[c];
            served_before[c] = real_ts[c];
            config_read(c, 6, underflow_base[c], read_cycle);
        end
        nulls_before = null_ts[9];
        starts_before = start_requests[9];
        for (int c = 9; c < 18; c++) set_rate(c, 524287);
        repeat (2000) @(posedge clk);
        if (null_ts[9] == nulls_before || start_requests[9] != starts_before)
            fail("channel 9 did not wait for its target");
        queued[9] = 3;
        repeat (2000) @(posedge clk);
        if (real_ts[9] - served_before[9] != 3)
            fail($sformatf("channel 9 sent %0d TS of 3 queued", real_ts[9] - served_before[9]));
        if (null_starts[9] - model_base[9] != 1)
            fail($sformatf("channel 9 underflowed %0d times", null_starts[9] - model_base[9]));
        for (int c = 10; c < 18; c++)
            if (real_ts[c] != served_before[c] || null_starts[c] - model_base[c] < 10 ||
                null_ts[c] - start_requests[c] - sent_before[c] < -1)
                fail($sformatf("channel %0d at TARGET 0 did not ask at every slot", c));
        // Slots still pending are served after the rates drop, so the counters settle later.
        for (int c = 9; c < 18; c++) set_rate(c, 0);
        repeat (600) @(posedge clk);
        for (int c = 9; c < 18; c++) begin
            config_read(c, 6, value, read_cycle);
            if (value - underflow_base[c] != null_starts[c] - model_base[c])
                fail($sformatf("channel %0d UNDERFLOWS moved by %0d, model %0d", c,
                               value - underflow_base[c], null_starts[c] - model_base[c]));
        end

        // SLOT PHASE AFTER A DOMAIN RESET
        // PHASE_CHANNEL makes a slot every eighth visit. A domain reset some visits after a slot
        // clears its accumulator, so the next slot is due at the eighth visit after the release.
        // A short reset is cleared by the lap that follows it, a long one while it lasts.
        set_rate(PHASE_CHANNEL, 65536);
        slot_phase(1);
        slot_phase(40);
        set_rate(PHASE_CHANNEL, 0);
        repeat (100) @(posedge clk);

        // MIXED TRAFFIC
        // GROUP channels are fed a little above their slot rate, GROUP below, the rest never.
        for (int c = 0; c < CHANNELS; c++) begin
            target[c] = 2;
            if (c < GROUP) rates[c] = 15000 + 500 * c;
            else if (c < 2 * GROUP) rates[c] = 12000 + 400 * (c - GROUP);
            else if (c < ACTIVE) rates[c] = 9000 + 700 * (c - 2 * GROUP);
            else rates[c] = 0;
            if (c < GROUP) feed_probability[c] = 1.03 * rates[c] / 16777216.0;
            else if (c < 2 * GROUP) feed_probability[c] = 0.6 * rates[c] / 16777216.0;
            else feed_probability[c] = 0.0;
        end
        domain_reset <= 1'b1;
        @(posedge clk);
        domain_reset <= 1'b0;
        for (int c = 0; c < CHANNELS; c++) set_rate(c, rates[c]);
        model_enable = 1'b1;
        repeat (6000) @(posedge clk);

        // Back-pressure, with UNDERFLOWS followed while traffic runs
        for (int i = 0; i < 6000; i++) begin
            @(posedge clk);
            scq_ready <= ($urandom_range(0, 99) < 70);
        end
        scq_ready <= 1'b1;
        for (int c = 0; c < CHANNELS; c++) check_underflows(c);
        begin
            automatic int short_underflows = 0;
            for (int c = GROUP; c < 2 * GROUP; c++) short_underflows += null_starts[c];
            if (short_underflows < 5) fail("fed-short channels hardly underflowed");
        end

        // Domain resets while the port holds words back
        for (int r = 0; r < 4; r++) begin
            for (int i = $urandom_range(100, 300); i > 0; i--) begin
                @(posedge clk);
                scq_ready <= ($urandom_range(0, 99) < 30);
            end
            domain_reset <= 1'b1;
            repeat (2) @(posedge clk);
            domain_reset <= 1'b0;
        end
        scq_ready <= 1'b1;

        // Domain resets keep RATE and UNDERFLOWS
        repeat (137) @(posedge clk);
        domain_reset <= 1'b1;
        repeat (3) @(posedge clk);
        domain_reset <= 1'b0;
        repeat (3000) @(posedge clk);
        domain_reset <= 1'b1;
        @(posedge clk);
        domain_reset <= 1'b0;
        repeat (2000) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
            config_read(c, 3, value, read_cycle);
            if (value != rates[c]) fail($sformatf("RATE of channel %0d lost in a domain reset", c));
        end

        // SATURATION
        // Every channel is fed and due at every visit, so the engine serves them strictly
        // round robin and the port stays busy. The queue answers one cycle later than before,
        // which the credits must still cover at full rate.
        domain_reset <= 1'b1;
        latency = 3;
        @(posedge clk);
        domain_reset <= 1'b0;
        @(posedge clk);
        for (int c = 0; c < ACTIVE; c++) begin
            queued[c] += 40;
            set_rate(c, 524287);
        end
        repeat (200) @(posedge clk);
        busy_words = words_out;
        for (int c = 0; c < CHANNELS; c++) served_before[c] = real_ts[c];
        ts_order.delete();
        repeat (1000) @(posedge clk);
        busy_words = words_out - busy_words;
        if (busy_words < 900) fail($sformatf("%0d words in 1000 cycles at saturation", busy_words));
        for (int c = 0; c < ACTIVE; c++)
            if (real_ts[c] == served_before[c]) fail($sformatf("channel %0d starved", c));
        for (int i = 1; i < ts_order.size(); i++)
            if (ts_order[i] != (ts_order[i-1] + 1) % ACTIVE)
                fail($sformatf("channel %0d served after %0d", ts_order[i], ts_order[i-1]));

        // Domain resets of one to four cycles at random points of saturated traffic
        for (int r = 0; r < 20; r++) begin
            repeat ($urandom_range(20, 200)) @(posedge clk);
            domain_reset <= 1'b1;
            repeat ($urandom_range(1, 4)) @(posedge clk);
            domain_reset <= 1'b0;
            @(posedge clk);
            for (int c = 0; c < ACTIVE; c++) queued[c] += 40;
        end
        // Slots pending at a domain reset are dropped, so nothing is sent once the rates are
        // zeroed during the reset.
        repeat (300) @(posedge clk);
        domain_reset <= 1'b1;
        model_enable = 1'b0;
        for (int c = 0; c < ACTIVE; c++) set_rate(c, 0);
        domain_reset <= 1'b0;
        start_window();
        repeat (400) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++)
            if (real_ts[c] + null_ts[c] != sent_before[c])
                fail($sformatf("channel %0d sent after its pending slot was reset", c));

        // A null start answered just before a domain reset is dropped uncounted, so the
        // counters may fall short of the model by one per reset and channel.
        for (int c = 0; c < CHANNELS; c++) begin
            config_read(c, 6, value, read_cycle);
            if (value > null_starts[c] || value < null_starts[c] - domain_resets)
                fail($sformatf("channel %0d counted %0d underflows, model %0d", c, value,
                               null_starts[c]));
        end
        for (int c = ACTIVE; c < CHANNELS; c++)
            if (real_ts[c] + null_ts[c] != ring_sent[c]) fail($sformatf("disabled channel %0d sent", c));

        // UNDERFLOWS SATURATION
        // The counter of channel 15 is preset near its top in the ring entry that holds it, found
        // by its value, which no other channel may share.
        config_read(15, 6, value, read_cycle);
        @(negedge clk);
        begin
            automatic int found = 0;
            foreach (dut.underflows[i]) if (dut.underflows[i] == value) found++;
            if (found != 1) fail($sformatf("%0d ring entries hold the UNDERFLOWS of channel 15", found));
            foreach (dut.underflows[i]) if (dut.underflows[i] == value) dut.underflows[i] = 16'hFFFD;
        end
        target[15] = 0;
        set_rate(15, 524287);
        begin
            automatic int nulls = null_starts[15];
            while (null_starts[15] < nulls + 4) @(posedge clk);
        end
        set_rate(15, 0);
        repeat (100) @(posedge clk);
        config_read(15, 6, value, read_cycle);
        if (value != 32'hFFFF) fail($sformatf("UNDERFLOWS at %h after saturation", value));

        begin
            automatic int total_real = 0;
            automatic int total_null = 0;
            automatic int total_underflows = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                total_real += real_ts[c];
                total_null += null_ts[c];
                total_underflows += null_starts[c];
            end
            $display("real TS %0d, null TS %0d, underflows %0d, words at saturation %0d/1000, cycles with both underflow slots held %0d",
                     total_real, total_null, total_underflows, busy_words, both_held);
            if (total_real < 200 || total_null < 100 || total_underflows < 3)
                fail("too little traffic of some kind");
            if (both_held == 0) fail("the second underflow holding slot was never used");
        end
        $display("cycles %0d", cycle_count);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(CYCLES * 33 * 1ns);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
