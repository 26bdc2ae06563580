// Testbench for the SC-QAM release with a behavioural model of the queue side.
`timescale 1ns/1ps
module dsrx_scq_release_tb;

    localparam int NUM_CHANNELS = 32;
    localparam int CHANNELS = NUM_CHANNELS - 2;
    localparam int TARGET = 2;
    localparam int LATENCY = 2;              // model cycles, four clk_d4 cycles request to entry
    localparam int CYCLES = 50000;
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

    task automatic fail(input string what);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, what);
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
    int  requests_in_ts [CHANNELS];
    real feed_probability [CHANNELS];
    int  rate [CHANNELS];
    int  target [CHANNELS];
    bit  waiting [CHANNELS];           // a null start was answered and the level stayed low

    reg        pipe_valid [LATENCY];
    reg        pipe_null [LATENCY];
    reg [63:0] pipe_data [LATENCY];

    bit model_enable = 1'b0;

    always @(posedge clk) begin
        automatic reg        answer_valid = 1'b0;
        automatic reg        answer_null = 1'b0;
        automatic reg [63:0] answer_data = 64'd0;
        automatic int        c = scq_request_channel;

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

        scq_response_valid <= pipe_valid[LATENCY-1];
        scq_response_null <= pipe_null[LATENCY-1];
        scq_response_data <= pipe_data[LATENCY-1];
        for (int s = LATENCY - 1; s > 0; s--) begin
            pipe_valid[s] <= pipe_valid[s-1];
            pipe_null[s] <= pipe_null[s-1];
            pipe_data[s] <= pipe_data[s-1];
        end
        pipe_valid[0] <= answer_valid;
        pipe_null[0] <= answer_null;
        pipe_data[0] <= answer_data;

        // New TS arrive after the answers, and the level follows the queue.
        for (int k = 0; k < CHANNELS; k++) begin
            if (model_enable && $urandom_range(0, 999999) < feed_probability[k] * 1.0e6)
                queued[k]++;
            scq_level[k] <= (queued[k] >= target[k]);
            if (queued[k] >= target[k]) waiting[k] = 1'b0;
        end
    end

    // OUTPUT CHECKER
    int  word_in_ts = 0;
    int  ts_channel = 0;
    bit  ts_is_null = 1'b0;
    int  ts_sequence = 0;
    int  expected_sequence [CHANNELS];
    int  real_ts [CHANNELS];
    int  null_ts [CHANNELS];
    int  words_out = 0;

    always @(posedge clk) begin
        if (!reset_n || domain_reset) begin
            word_in_ts = 0;
            for (int k = 0; k < CHANNELS; k++) expected_sequence[k] = -1;
        end else if (scq_valid && scq_ready) begin
            words_out++;
            if (word_in_ts == 0) begin
                if (!scq_sop) fail("TS without sop");
                ts_channel = scq_channel;
                ts_is_null = (scq_data == NULL_FIRST);
                ts_sequence = scq_data[55:40];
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
            if (scq_channel != ts_channel) fail("channel changed inside a TS");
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

    // Outputs must be low one cycle into a domain reset.
    reg domain_reset_seen = 1'b0;
    always @(posedge clk) begin
        if (domain_reset_seen && domain_reset && (scq_valid || scq_request_valid))
            fail("port active during domain reset");
        domain_reset_seen <= domain_reset;
    end

    // CONFIGURATION ACCESS
    task automatic config_write(input int channel, input int register, input int value);
        @(posedge clk);
        scq_config_write <= 1'b1;
        scq_config_address <= {5'(channel), 4'(register)};
        scq_config_data <= value;
        @(posedge clk);
        scq_config_write <= 1'b0;
    endtask

    task automatic config_read(input int channel, input int register, output int value);
        @(posedge clk);
        scq_config_read <= 1'b1;
        scq_config_address <= {5'(channel), 4'(register)};
        @(posedge clk);
        scq_config_read <= 1'b0;
        repeat (2) @(posedge clk);
        value = scq_config_read_data;
    endtask

    // PACING CHECK
    // Over a window with the port always ready, every enabled channel must show the slots its
    // accumulator makes, within two.
    task automatic pacing_window(input int cycles);
        int sent_before [CHANNELS];
        int slots;
        int got;
        for (int c = 0; c < CHANNELS; c++) sent_before[c] = real_ts[c] + null_ts[c];
        repeat (cycles) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++) begin
            got = real_ts[c] + null_ts[c] - sent_before[c];
            slots = (longint'(cycles) * rate[c]) >> 24;
            if (got < slots - 2 || got > slots + 2 + ((longint'(cycles) * rate[c]) >> 30))
                fail($sformatf("channel %0d sent %0d TS for about %0d slots", c, got, slots));
        end
    endtask

    int value;
    int underflows_before [CHANNELS];
    int served_before [CHANNELS];
    int trim_before [2];
    int trim_count [2];
    int null_starts_before [CHANNELS];
    int cycle_count = 0;
    int busy_words;

    always @(posedge clk) cycle_count++;

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            queued[c] = 0;
            next_open[c] = 0;
            open_word[c] = -1;
            null_starts[c] = 0;
            requests_in_ts[c] = 0;
            target[c] = TARGET;
            waiting[c] = 1'b0;
            expected_sequence[c] = -1;
            real_ts[c] = 0;
            null_ts[c] = 0;
            if (c < 10) rate[c] = 15000 + 500 * c;
            else if (c < 20) rate[c] = 12000 + 400 * (c - 10);
            else if (c < 28) rate[c] = 9000 + 700 * (c - 20);
            else rate[c] = 0;
            // Ten channels are fed a little above their slot rate, ten below, the rest never.
            if (c < 10) feed_probability[c] = 1.03 * rate[c] / 16777216.0;
            else if (c < 20) feed_probability[c] = 0.6 * rate[c] / 16777216.0;
            else feed_probability[c] = 0.0;
        end
        for (int s = 0; s < LATENCY; s++) begin
            pipe_valid[s] = 1'b0;
            pipe_null[s] = 1'b0;
            pipe_data[s] = '0;
        end

        repeat (3) @(posedge clk);
        reset_n = 1'b1;
        repeat (2) @(posedge clk);

        // Registers
        config_write(3, 3, 32'hFF12_3456);
        config_read(3, 3, value);
        if (value != 32'h0012_3456) fail($sformatf("RATE read back %h", value));
        config_read(3, 6, value);
        if (value != 0) fail("UNDERFLOWS not zero after reset");
        config_read(3, 2, value);
        if (value != 0) fail("unowned register read not zero");
        config_write(30, 3, 32'h1234);
        config_read(30, 3, value);
        if (value != 0) fail("RATE of an OFDM channel not zero");
        for (int c = 0; c < CHANNELS; c++) config_write(c, 3, rate[c]);
        @(posedge clk);
        domain_reset <= 1'b0;
        model_enable = 1'b1;

        // Steady traffic with the port always ready
        repeat (2000) @(posedge clk);
        pacing_window(6000);

        // Back-pressure
        for (int i = 0; i < 6000; i++) begin
            @(posedge clk);
            scq_ready <= ($urandom_range(0, 99) < 70);
        end
        scq_ready <= 1'b1;

        // Underflow counters against the model, exact before any domain reset
        for (int c = 0; c < CHANNELS; c++) begin
            config_read(c, 6, value);
            underflows_before[c] = value;
            null_starts_before[c] = null_starts[c];
            if (value != null_starts[c])
                fail($sformatf("channel %0d UNDERFLOWS %0d, model %0d", c, value, null_starts[c]));
        end

        // Domain reset in the middle of traffic
        repeat (137) @(posedge clk);
        domain_reset <= 1'b1;
        repeat (3) @(posedge clk);
        domain_reset <= 1'b0;
        repeat (3000) @(posedge clk);
        domain_reset <= 1'b1;
        @(posedge clk);
        domain_reset <= 1'b0;
        repeat (2000) @(posedge clk);

        // Throughput with every channel started and fed
        for (int c = 0; c < 28; c++) begin
            queued[c] += 40;
            config_write(c, 3, 600000);
        end
        repeat (200) @(posedge clk);
        busy_words = words_out;
        for (int c = 0; c < CHANNELS; c++) served_before[c] = real_ts[c];
        repeat (1000) @(posedge clk);
        busy_words = words_out - busy_words;
        if (busy_words < 900) fail($sformatf("%0d words in 1000 cycles at saturation", busy_words));
        for (int c = 0; c < 28; c++)
            if (real_ts[c] == served_before[c]) fail($sformatf("channel %0d starved", c));

        // Domain resets of one to four cycles at random points of saturated traffic
        for (int r = 0; r < 20; r++) begin
            repeat ($urandom_range(20, 200)) @(posedge clk);
            domain_reset <= 1'b1;
            repeat ($urandom_range(1, 4)) @(posedge clk);
            domain_reset <= 1'b0;
            @(posedge clk);
            for (int c = 0; c < 28; c++) queued[c] += 40;
        end
        repeat (300) @(posedge clk);
        for (int c = 0; c < 28; c++) config_write(c, 3, 0);
        model_enable = 1'b0;
        repeat (200) @(posedge clk);

        // Trim, one channel above and one below its target, both started
        queued[5] += 1000;
        queued[12] += 1000;
        config_write(5, 3, 262144);
        config_write(12, 3, 262144);
        repeat (400) @(posedge clk);
        target[12] = 100000;
        repeat (100) @(posedge clk);
        trim_before[0] = real_ts[5] + null_ts[5];
        trim_before[1] = real_ts[12] + null_ts[12];
        repeat (24000) @(posedge clk);
        trim_count[0] = real_ts[5] + null_ts[5] - trim_before[0];
        trim_count[1] = real_ts[12] + null_ts[12] - trim_before[1];
        // 24000 cycles at (262144 +- 4096) / 2^24 give 380.9 and 369.1 slots
        if (trim_count[0] < 379 || trim_count[0] > 383)
            fail($sformatf("%0d slots above target, expected 381", trim_count[0]));
        if (trim_count[1] < 367 || trim_count[1] > 371)
            fail($sformatf("%0d slots below target, expected 369", trim_count[1]));
        config_write(5, 3, 0);
        config_write(12, 3, 0);
        repeat (100) @(posedge clk);

        // A null start answered just before a domain reset is dropped uncounted, so afterwards
        // the counters may fall short of the model by one per reset and channel.
        for (int c = 0; c < CHANNELS; c++) begin
            int counted;
            int answered;
            config_read(c, 6, value);
            counted = value - underflows_before[c];
            answered = null_starts[c] - null_starts_before[c];
            if (counted > answered || counted < answered - 22)
                fail($sformatf("channel %0d counted %0d underflows, model %0d", c, counted,
                               answered));
        end
        for (int c = 28; c < CHANNELS; c++)
            if (real_ts[c] + null_ts[c] != 0) fail($sformatf("disabled channel %0d sent", c));

        // Saturation of UNDERFLOWS, starting from a counter preset near its top
        dut.underflows[15] = 16'hFFFD;
        config_write(15, 3, 419430);
        for (int round = 0; round < 4; round++) begin
            automatic int nulls = null_starts[15];
            queued[15] += 2;
            while (null_starts[15] == nulls) @(posedge clk);
        end
        config_write(15, 3, 0);
        repeat (100) @(posedge clk);
        config_read(15, 6, value);
        if (value != 32'hFFFF) fail($sformatf("UNDERFLOWS at %h after saturation", value));

        begin
            int total_real = 0;
            int total_null = 0;
            int total_underflows = 0;
            for (int c = 0; c < CHANNELS; c++) begin
                total_real += real_ts[c];
                total_null += null_ts[c];
                total_underflows += null_starts[c];
            end
            $display("real TS %0d, null TS %0d, underflows %0d, words at saturation %0d/1000",
                     total_real, total_null, total_underflows, busy_words);
            if (total_real < 200 || total_null < 100 || total_underflows < 3)
                fail("too little traffic of some kind");
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(CYCLES * 40 * 1ns);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
