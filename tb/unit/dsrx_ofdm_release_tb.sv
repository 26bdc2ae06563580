// Testbench for the OFDM release with a behavioural model of the queue side.
`timescale 1ns/1ps
module dsrx_ofdm_release_tb;

    localparam int TARGET = 64;              // words of whole packets
    localparam int LATENCY = 2;              // model cycles, four clk_d2 cycles request to entry
    localparam int MAX_PACKETS = 4096;

    reg clk = 1'b0;
    always #8.138 clk = ~clk;

    reg         reset_n = 1'b0;
    reg         domain_reset = 1'b1;
    reg         ofdm_ready = 1'b1;
    wire [63:0] ofdm_data;
    wire [7:0]  ofdm_keep;
    wire        ofdm_channel;
    wire        ofdm_first;
    wire        ofdm_last;
    wire        ofdm_valid;
    wire        ofdm_request_valid;
    wire        ofdm_request_channel;
    wire        ofdm_request_start;
    reg         ofdm_response_valid = 1'b0;
    reg         ofdm_response_null = 1'b0;
    reg  [63:0] ofdm_response_data = 64'd0;
    reg  [7:0]  ofdm_response_keep = 8'd0;
    reg         ofdm_response_first = 1'b0;
    reg         ofdm_response_last = 1'b0;
    reg  [1:0]  ofdm_level = 2'b00;
    reg  [1:0]  ofdm_ready_packet = 2'b00;

    dsrx_ofdm_release dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .domain_reset         (domain_reset),
        .ofdm_data            (ofdm_data),
        .ofdm_keep            (ofdm_keep),
        .ofdm_channel         (ofdm_channel),
        .ofdm_first           (ofdm_first),
        .ofdm_last            (ofdm_last),
        .ofdm_valid           (ofdm_valid),
        .ofdm_ready           (ofdm_ready),
        .ofdm_request_valid   (ofdm_request_valid),
        .ofdm_request_channel (ofdm_request_channel),
        .ofdm_request_start   (ofdm_request_start),
        .ofdm_response_valid  (ofdm_response_valid),
        .ofdm_response_null   (ofdm_response_null),
        .ofdm_response_data   (ofdm_response_data),
        .ofdm_response_keep   (ofdm_response_keep),
        .ofdm_response_first  (ofdm_response_first),
        .ofdm_response_last   (ofdm_response_last),
        .ofdm_level           (ofdm_level),
        .ofdm_ready_packet    (ofdm_ready_packet)
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, what);
    endtask

    function automatic logic [63:0] packet_word(input int channel, input int packet,
                                                input int index);
        return {8'(channel), 16'(packet), 16'(index), 16'h5A3C, 8'hE1};
    endfunction

    function automatic logic [7:0] last_keep(input int packet);
        return 8'hFF >> (packet % 8);
    endfunction

    // QUEUE MODEL
    int  lengths [2][MAX_PACKETS];     // words of each packet, by packet number
    int  packets_added [2];
    int  next_open [2];                // first packet not yet opened
    int  queued_words [2];             // words of whole packets not yet opened
    int  open_word [2];                // next word of the open packet, -1 when none
    int  open_packet [2];
    int  null_starts [2];
    bit  waiting [2];
    int  status_hold [2];
    bit  force_status [2];             // whole-packet status held high with nothing queued

    reg        pipe_valid [LATENCY];
    reg        pipe_null [LATENCY];
    reg [63:0] pipe_data [LATENCY];
    reg [7:0]  pipe_keep [LATENCY];
    reg        pipe_first [LATENCY];
    reg        pipe_last [LATENCY];

    task automatic add_packet(input int channel, input int words);
        lengths[channel][packets_added[channel] % MAX_PACKETS] = words;
        packets_added[channel]++;
        queued_words[channel] += words;
    endtask

    always @(posedge clk) begin
        automatic reg        answer_valid = 1'b0;
        automatic reg        answer_null = 1'b0;
        automatic reg [63:0] answer_data = 64'd0;
        automatic reg [7:0]  answer_keep = 8'd0;
        automatic reg        answer_first = 1'b0;
        automatic reg        answer_last = 1'b0;
        automatic int        c = ofdm_request_channel;
        automatic int        length;

        // A domain reset drops everything queued, and a request that meets it is not answered.
        if (domain_reset) begin
            for (int k = 0; k < 2; k++) begin
                next_open[k] = packets_added[k];
                queued_words[k] = 0;
                open_word[k] = -1;
                waiting[k] = 1'b1;
            end
        end

        if (ofdm_request_valid && reset_n && !domain_reset) begin
            answer_valid = 1'b1;
            if (ofdm_request_start) begin
                if (open_word[c] >= 0) fail($sformatf("start inside a packet on channel %0d", c));
                if (waiting[c]) fail($sformatf("channel %0d asked before reaching its target", c));
                if (next_open[c] < packets_added[c]) begin
                    open_packet[c] = next_open[c];
                    next_open[c]++;
                    queued_words[c] -= lengths[c][open_packet[c] % MAX_PACKETS];
                    open_word[c] = 0;
                end else begin
                    null_starts[c]++;
                    waiting[c] = (queued_words[c] < TARGET);
                end
            end
            if (open_word[c] < 0) begin
                answer_null = 1'b1;
            end else begin
                length = lengths[c][open_packet[c] % MAX_PACKETS];
                answer_data = packet_word(c, open_packet[c], open_word[c]);
                answer_first = (open_word[c] == 0);
                answer_last = (open_word[c] == length - 1);
                answer_keep = answer_last ? last_keep(open_packet[c]) : 8'hFF;
                open_word[c] = answer_last ? -1 : open_word[c] + 1;
            end
        end

        ofdm_response_valid <= pipe_valid[LATENCY-1];
        ofdm_response_null <= pipe_null[LATENCY-1];
        ofdm_response_data <= pipe_data[LATENCY-1];
        ofdm_response_keep <= pipe_keep[LATENCY-1];
        ofdm_response_first <= pipe_first[LATENCY-1];
        ofdm_response_last <= pipe_last[LATENCY-1];
        for (int s = LATENCY - 1; s > 0; s--) begin
            pipe_valid[s] <= pipe_valid[s-1];
            pipe_null[s] <= pipe_null[s-1];
            pipe_data[s] <= pipe_data[s-1];
            pipe_keep[s] <= pipe_keep[s-1];
            pipe_first[s] <= pipe_first[s-1];
            pipe_last[s] <= pipe_last[s-1];
        end
        pipe_valid[0] <= answer_valid;
        pipe_null[0] <= answer_null;
        pipe_data[0] <= answer_data;
        pipe_keep[0] <= answer_keep;
        pipe_first[0] <= answer_first;
        pipe_last[0] <= answer_last;

        for (int k = 0; k < 2; k++) begin
            ofdm_level[k] <= (queued_words[k] >= TARGET);
            // The whole-packet status lags the queue by a few cycles, as the core side does,
            // so some starts find no packet and get a null answer.
            if (next_open[k] < packets_added[k]) status_hold[k] = 8;
            else if (status_hold[k] > 0) status_hold[k]--;
            ofdm_ready_packet[k] <= (status_hold[k] > 0) || force_status[k];
            if (queued_words[k] >= TARGET) waiting[k] = 1'b0;
        end
    end

    // OUTPUT CHECKER
    int  word_in_packet = 0;
    int  packet_channel = 0;
    int  packet_number = 0;
    int  expected_packet [2];
    int  packets_out [2];
    int  words_out = 0;
    int  previous_channel = -1;
    int  same_channel_runs = 0;
    int  packets_checked = 0;

    always @(posedge clk) begin
        if (!reset_n || domain_reset) begin
            word_in_packet = 0;
            expected_packet[0] = -1;
            expected_packet[1] = -1;
        end else if (ofdm_valid && ofdm_ready) begin
            words_out++;
            if (word_in_packet == 0) begin
                if (!ofdm_first) fail("packet without first");
                packet_channel = ofdm_channel;
                packet_number = ofdm_data[55:40];
                if (expected_packet[packet_channel] >= 0 &&
                    packet_number != expected_packet[packet_channel])
                    fail($sformatf("channel %0d sent packet %0d, expected %0d", packet_channel,
                                   packet_number, expected_packet[packet_channel]));
                expected_packet[packet_channel] = packet_number + 1;
                packets_out[packet_channel]++;
                if (packet_channel == previous_channel) same_channel_runs++;
                previous_channel = packet_channel;
                packets_checked++;
            end else if (ofdm_first) begin
                fail("first inside a packet");
            end
            if (ofdm_channel != packet_channel) fail("channel changed inside a packet");
            if (ofdm_data !== packet_word(packet_channel, packet_number, word_in_packet))
                fail($sformatf("channel %0d packet %0d word %0d is %h", packet_channel,
                               packet_number, word_in_packet, ofdm_data));
            if (ofdm_last !== (word_in_packet == lengths[packet_channel][packet_number % MAX_PACKETS] - 1))
                fail("last misplaced");
            if (ofdm_keep !== (ofdm_last ? last_keep(packet_number) : 8'hFF)) fail("bad keep");
            word_in_packet = ofdm_last ? 0 : word_in_packet + 1;
        end
    end

    // Outputs must be low one cycle into a domain reset.
    reg domain_reset_seen = 1'b0;
    always @(posedge clk) begin
        if (domain_reset_seen && domain_reset && (ofdm_valid || ofdm_request_valid))
            fail("port active during domain reset");
        domain_reset_seen <= domain_reset;
    end

    int runs_before;
    int null_before;
    int packets_before;
    int words_before;

    initial begin
        for (int k = 0; k < 2; k++) begin
            packets_added[k] = 0;
            next_open[k] = 0;
            queued_words[k] = 0;
            open_word[k] = -1;
            null_starts[k] = 0;
            waiting[k] = 1'b1;
            status_hold[k] = 0;
            force_status[k] = 1'b0;
            expected_packet[k] = -1;
            packets_out[k] = 0;
        end
        for (int s = 0; s < LATENCY; s++) begin
            pipe_valid[s] = 1'b0;
            pipe_null[s] = 1'b0;
            pipe_data[s] = '0;
            pipe_keep[s] = '0;
            pipe_first[s] = 1'b0;
            pipe_last[s] = 1'b0;
        end

        repeat (3) @(posedge clk);
        if (ofdm_valid !== 1'b0) fail("ofdm_valid high in reset");
        reset_n = 1'b1;
        repeat (2) @(posedge clk);
        domain_reset <= 1'b0;
        @(posedge clk);

        // Below the target nothing leaves
        add_packet(0, 20);
        add_packet(0, 30);
        repeat (100) @(posedge clk);
        if (words_out != 0) fail("channel sent below its target");
        add_packet(0, 20);
        repeat (200) @(posedge clk);
        if (packets_out[0] != 3) fail($sformatf("%0d packets after the start", packets_out[0]));

        // Both channels fed, with back-pressure, short and long packets
        for (int i = 0; i < 6000; i++) begin
            @(posedge clk);
            ofdm_ready <= ($urandom_range(0, 99) < 80);
            for (int k = 0; k < 2; k++)
                if ($urandom_range(0, 999) < 12) add_packet(k, $urandom_range(1, 40));
        end
        ofdm_ready <= 1'b1;
        repeat (400) @(posedge clk);

        // Alternation while both channels hold whole packets
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < 30; p++) add_packet(k, $urandom_range(5, 30));
        repeat (20) @(posedge clk);
        runs_before = same_channel_runs;
        packets_before = packets_checked;
        repeat (1000) @(posedge clk);
        if (packets_checked - packets_before < 20) fail("too few packets to check alternation");
        if (same_channel_runs != runs_before) fail("channels did not alternate");
        repeat (1500) @(posedge clk);

        // Throughput of long packets on one channel
        while (queued_words[0] + queued_words[1] > 0 || open_word[0] >= 0 || open_word[1] >= 0)
            @(posedge clk);
        repeat (50) @(posedge clk);
        for (int p = 0; p < 40; p++) add_packet(0, 188);
        repeat (100) @(posedge clk);
        words_before = words_out;
        repeat (3000) @(posedge clk);
        if (words_out - words_before < 2700)
            fail($sformatf("%0d words in 3000 cycles of long packets", words_out - words_before));
        repeat (5000) @(posedge clk);

        // A started channel that finds no packet goes back to waiting, even while the
        // whole-packet status stays high.
        while (queued_words[0] + queued_words[1] > 0 || open_word[0] >= 0 || open_word[1] >= 0)
            @(posedge clk);
        null_before = null_starts[1];
        for (int p = 0; p < 3; p++) add_packet(1, 30);
        force_status[1] = 1'b1;
        repeat (400) @(posedge clk);
        force_status[1] = 1'b0;
        if (null_starts[1] != null_before + 1)
            fail($sformatf("%0d null starts with the status held high", null_starts[1] - null_before));
        repeat (20) @(posedge clk);

        // Domain resets during traffic, with packets queued again at once after each so that
        // new requests meet the answers to requests made before the reset
        for (int r = 0; r < 40; r++) begin
            for (int k = 0; k < 2; k++)
                for (int p = 0; p < 6; p++) add_packet(k, $urandom_range(1, 60));
            repeat ($urandom_range(20, 200)) @(posedge clk);
            domain_reset <= 1'b1;
            repeat ($urandom_range(1, 4)) @(posedge clk);
            domain_reset <= 1'b0;
            @(posedge clk);
        end
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < 6; p++) add_packet(k, $urandom_range(1, 60));
        repeat (2000) @(posedge clk);
        if (queued_words[0] != 0 || queued_words[1] != 0 || open_word[0] >= 0 || open_word[1] >= 0)
            fail("packets left in the queue at the end");

        $display("packets %0d and %0d, null starts %0d and %0d, words %0d",
                 packets_out[0], packets_out[1], null_starts[0], null_starts[1], words_out);
        if (packets_out[0] < 100 || packets_out[1] < 100)
            fail("too little traffic");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #2ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
