// Session table testbench with random inserts, deletes and headers against a reference table.
`timescale 1ns/1ps
module dsrx_lookup_tb;

    parameter int NUM_CHANNELS = 24;
    localparam int HEADERS = 3000;
    localparam int COMMANDS = 1500;
    localparam int WATCHDOG_CYCLES = 200000;

    reg clk = 1'b0;
    reg reset_n = 1'b0;
    always #4.069 clk = ~clk;

    int errors = 0;
    int seed = 1;
    int cycle = 0;

    // DUT
    reg         header_valid = 1'b0;
    reg  [31:0] header_session = 32'd0;
    reg  [15:0] header_sequence = 16'd0;
    reg  [10:0] header_length = 11'd0;
    wire        lookup_valid;
    wire [1:0]  lookup_kind;
    wire [4:0]  lookup_channel;
    wire [15:0] lookup_sequence;
    wire [5:0]  lookup_cells;
    wire [10:0] lookup_length;
    wire        lookup_unknown;
    wire        lookup_malformed;
    reg         table_valid = 1'b0;
    wire        table_ready;
    reg         table_insert = 1'b0;
    reg  [31:0] table_session = 32'd0;
    reg  [4:0]  table_channel = 5'd0;
    wire        table_done;
    wire [1:0]  table_result;
    wire        table_old_valid;
    wire [4:0]  table_old_channel;
    wire        init_done;

    dsrx_lookup #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
        .clk               (clk),
        .reset_n           (reset_n),
        .header_valid      (header_valid),
        .header_session    (header_session),
        .header_sequence   (header_sequence),
        .header_length     (header_length),
        .lookup_valid      (lookup_valid),
        .lookup_kind       (lookup_kind),
        .lookup_channel    (lookup_channel),
        .lookup_sequence   (lookup_sequence),
        .lookup_cells      (lookup_cells),
        .lookup_length     (lookup_length),
        .lookup_unknown    (lookup_unknown),
        .lookup_malformed  (lookup_malformed),
        .table_valid       (table_valid),
        .table_ready       (table_ready),
        .table_insert      (table_insert),
        .table_session     (table_session),
        .table_channel     (table_channel),
        .table_done        (table_done),
        .table_result      (table_result),
        .table_old_valid   (table_old_valid),
        .table_old_channel (table_old_channel),
        .init_done         (init_done)
    );

    // REFERENCE HASHES
    function automatic bit [6:0] reference_h0(bit [31:0] s);
        return s[6:0] ^ s[13:7] ^ s[20:14] ^ s[27:21] ^ {3'b000, s[31:28]};
    endfunction

    function automatic bit [6:0] reference_h1(bit [31:0] s);
        bit [6:0] crc = 7'd0;
        for (int i = 31; i >= 0; i--) begin
            bit top = crc[6] ^ s[i];
            crc = {crc[5:0], 1'b0};
            if (top) begin
                crc = crc ^ 7'b0001001;
            end
        end
        return crc;
    endfunction

    // REFERENCE TABLE
    bit        table_entry_valid [0:1][0:127];
    bit [31:0] table_entry_session [0:1][0:127];
    bit [4:0]  table_entry_channel [0:1][0:127];

    bit        next_valid [0:1][0:127];
    bit [31:0] next_session [0:1][0:127];
    bit [4:0]  next_channel [0:1][0:127];

    bit       command_in_flight = 1'b0;
    int       expected_result;
    bit       expected_old_valid;
    bit [4:0] expected_old_channel;

    int result_seen [0:3];

    function automatic bit channel_exists(bit [4:0] channel);
        return (channel <= NUM_CHANNELS - 3) || (channel >= 30);
    endfunction

    task automatic apply_command(bit insert, bit [31:0] s, bit [4:0] channel);
        bit [6:0] index0 = reference_h0(s);
        bit [6:0] index1 = reference_h1(s);
        next_valid = table_entry_valid;
        next_session = table_entry_session;
        next_channel = table_entry_channel;
        expected_old_valid = 1'b0;
        expected_old_channel = 5'd0;
        if (insert && !channel_exists(channel)) begin
            expected_result = 3;
        end else if (table_entry_valid[0][index0] && table_entry_session[0][index0] == s) begin
            expected_old_valid = 1'b1;
            expected_old_channel = table_entry_channel[0][index0];
            expected_result = 0;
            next_valid[0][index0] = insert;
            next_channel[0][index0] = channel;
        end else if (table_entry_valid[1][index1] && table_entry_session[1][index1] == s) begin
            expected_old_valid = 1'b1;
            expected_old_channel = table_entry_channel[1][index1];
            expected_result = insert ? 1 : 0;
            next_valid[1][index1] = insert;
            next_channel[1][index1] = channel;
        end else if (!insert) begin
            expected_result = 2;
        end else if (!table_entry_valid[0][index0]) begin
            expected_result = 0;
            next_valid[0][index0] = 1'b1;
            next_session[0][index0] = s;
            next_channel[0][index0] = channel;
        end else if (!table_entry_valid[1][index1]) begin
            expected_result = 1;
            next_valid[1][index1] = 1'b1;
            next_session[1][index1] = s;
            next_channel[1][index1] = channel;
        end else begin
            expected_result = 2;
        end
    endtask

    // Packs kind, channel and cells into one number so two candidate answers compare at once.
    function automatic int expected_answer(bit use_next, bit [31:0] s, bit [10:0] length);
        bit [6:0] index0 = reference_h0(s);
        bit [6:0] index1 = reference_h1(s);
        bit hit = 1'b0;
        bit [4:0] channel = 5'd0;
        int kind;
        int cells = 0;
        if (s == 32'hFFFFFFFF) begin
            return 2 << 16;
        end
        if (use_next) begin
            if (next_valid[0][index0] && next_session[0][index0] == s) begin
                hit = 1'b1;
                channel = next_channel[0][index0];
            end else if (next_valid[1][index1] && next_session[1][index1] == s) begin
                hit = 1'b1;
                channel = next_channel[1][index1];
            end
        end else begin
            if (table_entry_valid[0][index0] && table_entry_session[0][index0] == s) begin
                hit = 1'b1;
                channel = table_entry_channel[0][index0];
            end else if (table_entry_valid[1][index1] && table_entry_session[1][index1] == s) begin
                hit = 1'b1;
                channel = table_entry_channel[1][index1];
            end
        end
        if (!hit) begin
            return 0;
        end
        if (channel < 30) begin
            if (length % 188 == 0 && length <= 1316) begin
                kind = 1;
                cells = 3 * (length / 188);
            end else begin
                kind = 3;
            end
        end else begin
            kind = 1;
            cells = (length + 63) / 64;
        end
        return (kind << 16) | (channel << 8) | cells;
    endfunction

    // EXPECTED LOOKUPS
    int           expect_first [$];
    int           expect_second [$];
    bit [15:0]    expect_sequence [$];
    bit [10:0]    expect_length [$];
    int kind_seen [0:3];
    int race_old = 0;
    int race_new = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (table_done) begin
            if (!command_in_flight) begin
                $display("ERROR cycle %0d: table_done with no command", cycle);
                errors++;
            end else begin
                if (table_result !== expected_result[1:0] || table_old_valid !== expected_old_valid
                    || (expected_old_valid && table_old_channel !== expected_old_channel)) begin
                    $display("ERROR cycle %0d: table result %0d old %0d/%0d, expected %0d old %0d/%0d", cycle,
                             table_result, table_old_valid, table_old_channel,
                             expected_result, expected_old_valid, expected_old_channel);
                    errors++;
                end
                result_seen[expected_result]++;
                table_entry_valid = next_valid;
                table_entry_session = next_session;
                table_entry_channel = next_channel;
                command_in_flight = 1'b0;
            end
        end

        if (table_valid && table_ready) begin
            if (command_in_flight) begin
                $display("ERROR cycle %0d: second table command accepted before table_done", cycle);
                errors++;
            end
            apply_command(table_insert, table_session, table_channel);
            command_in_flight = 1'b1;
        end

        if (header_valid) begin
            expect_first.push_back(expected_answer(1'b0, header_session, header_length));
            expect_second.push_back(command_in_flight ? expected_answer(1'b1, header_session, header_length)
                                                      : expected_answer(1'b0, header_session, header_length));
            expect_sequence.push_back(header_sequence);
            expect_length.push_back(header_length);
        end

        if (lookup_valid) begin
            int answer;
            answer = (lookup_kind << 16) | (lookup_channel << 8) | lookup_cells;
            if (lookup_kind == 2'd0 || lookup_kind == 2'd2) begin
                answer = lookup_kind << 16;
            end
            if (lookup_kind == 2'd3) begin
                answer = (lookup_kind << 16) | (lookup_channel << 8);
            end
            if (expect_first.size() == 0) begin
                $display("ERROR cycle %0d: lookup with no header", cycle);
                errors++;
            end else begin
                if (answer != expect_first[0] && answer != expect_second[0]) begin
                    $display("ERROR cycle %0d: lookup %h, expected %h or %h", cycle, answer,
                             expect_first[0], expect_second[0]);
                    errors++;
                end
                if (lookup_sequence !== expect_sequence[0] || lookup_length !== expect_length[0]) begin
                    $display("ERROR cycle %0d: sequence or length not carried through", cycle);
                    errors++;
                end
                if (lookup_unknown !== (lookup_kind == 2'd0) || lookup_malformed !== (lookup_kind == 2'd3)) begin
                    $display("ERROR cycle %0d: counter pulses %0d %0d for kind %0d", cycle,
                             lookup_unknown, lookup_malformed, lookup_kind);
                    errors++;
                end
                if (expect_first[0] != expect_second[0]) begin
                    if (answer == expect_first[0]) begin
                        race_old++;
                    end else begin
                        race_new++;
                    end
                end
                kind_seen[lookup_kind]++;
                void'(expect_first.pop_front());
                void'(expect_second.pop_front());
                void'(expect_sequence.pop_front());
                void'(expect_length.pop_front());
            end
        end else if (lookup_unknown || lookup_malformed) begin
            $display("ERROR cycle %0d: counter pulse without lookup_valid", cycle);
            errors++;
        end
    end

    // SESSION POOL
    // Half the pool shares first-way indices in groups, so way 1 and full sets are reached.
    bit [31:0] pool [0:399];

    task automatic fill_pool();
        for (int i = 0; i < 200; i++) begin
            pool[i] = $urandom;
            if (pool[i] == 32'hFFFFFFFF) begin
                pool[i] = 32'h1;
            end
        end
        for (int i = 200; i < 400; i += 4) begin
            bit [31:0] base = $urandom;
            for (int j = 0; j < 4; j++) begin
                bit [6:0] fold = $urandom;
                pool[i + j] = base ^ {18'd0, fold, fold};
            end
        end
    endtask

    function automatic bit [10:0] random_length();
        case ($urandom % 3)
            0: return 11'(188 * (1 + $urandom % 7));
            1: return 11'(1 + $urandom % 1472);
            default: return 11'(188 * (1 + $urandom % 7) + 1);
        endcase
    endfunction

    // HEADER PROCESS
    bit headers_finished = 1'b0;

    task automatic send_headers();
        for (int n = 0; n < HEADERS; n++) begin
            int gap = 6 + $urandom % 6;
            repeat (gap - 1) @(negedge clk);
            header_valid = 1'b1;
            case ($urandom % 8)
                0: header_session = 32'hFFFFFFFF;
                1: header_session = $urandom;
                default: header_session = pool[$urandom % 400];
            endcase
            header_sequence = $urandom;
            header_length = random_length();
            @(negedge clk);
            header_valid = 1'b0;
        end
        headers_finished = 1'b1;
    endtask

    // COMMAND PROCESS
    task automatic send_commands();
        for (int n = 0; n < COMMANDS; n++) begin
            repeat ($urandom % 8) @(negedge clk);
            table_valid = 1'b1;
            table_insert = ($urandom % 4) != 0;
            table_session = pool[$urandom % 400];
            table_channel = $urandom;
            do begin
                @(posedge clk);
            end while (!table_ready);
            @(negedge clk);
            table_valid = 1'b0;
            table_insert = $urandom;
            table_session = $urandom;
            do begin
                @(posedge clk);
            end while (!table_done);
            @(negedge clk);
        end
    endtask

    // WATCHDOG
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    int init_cycles = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        fill_pool();

        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        while (!init_done) begin
            @(negedge clk);
            init_cycles++;
            if (table_ready && !init_done) begin
                $display("ERROR table_ready before init_done");
                errors++;
            end
        end
        $display("init_done after %0d cycles", init_cycles);
        if (init_cycles > 280) begin
            $display("ERROR initialization longer than 280 cycles");
            errors++;
        end

        fork
            send_headers();
            send_commands();
        join

        repeat (20) @(negedge clk);
        if (expect_first.size() != 0 || command_in_flight) begin
            $display("ERROR %0d lookups missing at the end", expect_first.size());
            errors++;
        end
        $display("lookups: %0d miss, %0d hit, %0d configuration, %0d malformed",
                 kind_seen[0], kind_seen[1], kind_seen[2], kind_seen[3]);
        $display("headers during a changing command: %0d saw the old entry, %0d the new", race_old, race_new);
        $display("table results: %0d way 0, %0d way 1, %0d full or absent, %0d no channel",
                 result_seen[0], result_seen[1], result_seen[2], result_seen[3]);
        // Every channel number exists at 32 channels, so an insert is never refused there.
        if (kind_seen[1] == 0 || kind_seen[3] == 0 || result_seen[1] == 0 || result_seen[2] == 0
            || (NUM_CHANNELS < 32 && result_seen[3] == 0)) begin
            $display("ERROR a lookup kind or table result was never reached");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
