// Configuration unit testbench with models of the register bus, session table and SC-QAM bridge.
`timescale 1ns/1ps
module dsrx_config_tb;

    parameter int NUM_CHANNELS = 24;
    localparam int WATCHDOG_CYCLES = 600000;

    reg clk = 1'b0;
    reg reset_n = 1'b0;
    always #4.069 clk = ~clk;

    int errors = 0;
    int seed = 1;
    int cycle = 0;

    // DUT
    reg         command_valid = 1'b0;
    reg  [63:0] command_data = 64'd0;
    wire [31:0] rsp_tdata;
    wire        rsp_tlast;
    wire        rsp_tvalid;
    reg         rsp_tready = 1'b1;
    wire        register_write;
    wire        register_read;
    wire [15:0] register_address;
    wire [31:0] register_write_data;
    reg         register_ack = 1'b0;
    reg  [31:0] register_read_data = 32'd0;
    wire        table_valid;
    reg         table_ready = 1'b0;
    wire        table_insert;
    wire [31:0] table_session;
    wire [4:0]  table_channel;
    reg         table_done = 1'b0;
    reg  [1:0]  table_result = 2'd0;
    reg         table_old_valid = 1'b0;
    reg  [4:0]  table_old_channel = 5'd0;
    wire        resync_valid;
    wire [4:0]  resync_channel;
    reg         parser_malformed = 1'b0;
    reg         lookup_malformed = 1'b0;
    reg         lookup_unknown = 1'b0;
    reg         d4_load = 1'b0;
    wire        scq_config_write;
    wire        scq_config_read;
    wire [8:0]  scq_config_address;
    wire [31:0] scq_config_data;
    reg  [31:0] scq_config_read_data = 32'd0;

    dsrx_config #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (1'b0),
        .command_valid        (command_valid),
        .command_data         (command_data),
        .rsp_tdata            (rsp_tdata),
        .rsp_tlast            (rsp_tlast),
        .rsp_tvalid           (rsp_tvalid),
        .rsp_tready           (rsp_tready),
        .register_write       (register_write),
        .register_read        (register_read),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_ack         (register_ack),
        .register_read_data   (register_read_data),
        .table_valid          (table_valid),
        .table_ready          (table_ready),
        .table_insert         (table_insert),
        .table_session        (table_session),
        .table_channel        (table_channel),
        .table_done           (table_done),
        .table_result         (table_result),
        .table_old_valid      (table_old_valid),
        .table_old_channel    (table_old_channel),
        .resync_valid         (resync_valid),
        .resync_channel       (resync_channel),
        .parser_malformed     (parser_malformed),
        .lookup_malformed     (lookup_malformed),
        .lookup_unknown       (lookup_unknown),
        .d4_load              (d4_load),
        .scq_config_write     (scq_config_write),
        .scq_config_read      (scq_config_read),
        .scq_config_address   (scq_config_address),
        .scq_config_data      (scq_config_data),
        .scq_config_read_data (scq_config_read_data)
    );

    // DATA OF THE MODELLED UNITS
    function automatic bit [31:0] bus_value(bit [15:0] address);
        return {address ^ 16'h5A5A, address};
    endfunction

    function automatic bit [31:0] bridge_value(bit [8:0] address);
        return {16'hB00B, 7'd0, address};
    endfunction

    // Addresses from 0x8000 are answered by no unit, and 0x7F00 to 0x7FFF answer one cycle
    // too late, so both must read 0.
    function automatic int bus_delay(bit [15:0] address);
        if (address >= 16'h8000) begin
            return 0;
        end
        if (address >= 16'h7F00) begin
            return 9;
        end
        if (address >= 16'h7E00) begin
            return 8;
        end
        return 1 + (address % 8);
    endfunction

    // REFERENCE STATE
    int        owed = 0;
    bit [15:0] refused = 0;
    bit [15:0] unknown = 0;
    bit [15:0] malformed = 0;
    bit [15:0] insert_failed = 0;
    bit [1:0]  insert_last = 0;
    bit        loose_order = 1'b0;

    // Expected accesses in command order: kind 1 bus write, 2 bus read, 3 bridge write,
    // 4 bridge read, 5 table command, 0 none (local or zero read).
    int        expect_access [$];
    bit [15:0] expect_address [$];
    bit [31:0] expect_data [$];
    bit [31:0] expect_reply [$];
    bit [4:0]  expect_resync [$];
    bit [4:0]  table_new_channel [$];
    bit        table_is_insert [$];

    bit [31:0] loose_data [$];
    int        loose_seen = 0;
    int        replies_seen = 0;
    int        bus_seen = 0;
    int        bridge_seen = 0;
    int        tables_seen = 0;

    function automatic bit scq_channel(bit [4:0] channel);
        return channel <= NUM_CHANNELS - 3;
    endfunction

    task automatic model_command(bit [63:0] data);
        bit [7:0]  opcode = data[7:0];
        bit [7:0]  tag = data[15:8];
        bit [15:0] address = {data[23:16], data[31:24]};
        bit [31:0] value = {data[39:32], data[47:40], data[55:48], data[63:56]};
        bit channel_block = address[15:9] == 7'b0001000;
        bit [4:0] channel = address[8:4];
        bit [3:0] register = address[3:0];
        bit [31:0] reply;
        int access;

        if (loose_order) begin
            loose_data.push_back(value);
            return;
        end
        if (opcode == 8'h02 && owed > 14) begin
            if (refused != 16'hFFFF) begin
                refused++;
            end
            return;
        end
        access = 0;
        case (opcode)
            8'h01: access = (channel_block && register == 3 && scq_channel(channel)) ? 3 : 1;
            8'h02: begin
                owed += 2;
                if (address == 16'h0000) begin
                    reply = 32'h44535258;
                end else if (address == 16'h0003) begin
                    reply = {14'd0, insert_last, insert_failed};
                end else if (address == 16'h0004) begin
                    reply = refused;
                end else if (address == 16'h0005) begin
                    reply = unknown;
                end else if (address == 16'h0006) begin
                    reply = malformed;
                end else if (channel_block && (register == 3 || register == 6)) begin
                    if (scq_channel(channel)) begin
                        access = 4;
                        reply = bridge_value({channel, register});
                    end else begin
                        reply = 32'd0;
                    end
                end else begin
                    access = 2;
                    reply = (bus_delay(address) >= 1 && bus_delay(address) <= 8) ? bus_value(address) : 32'd0;
                end
                expect_reply.push_back({tag, 8'h00, address});
                expect_reply.push_back(reply);
            end
            8'h03, 8'h04: begin
                access = 5;
                table_new_channel.push_back(address[4:0]);
                table_is_insert.push_back(opcode == 8'h03);
            end
            default: access = 0;
        endcase
        if (access != 0) begin
            expect_access.push_back(access);
            expect_address.push_back(access >= 3 && access <= 4 ? {7'd0, channel, register} : address);
            expect_data.push_back(value);
        end
    endtask

    // COMMAND DRIVER
    function automatic bit [63:0] pack_command(bit [7:0] opcode, bit [7:0] tag, bit [15:0] address, bit [31:0] value);
        return {value[7:0], value[15:8], value[23:16], value[31:24], address[7:0], address[15:8], tag, opcode};
    endfunction

    task automatic send_command(bit [7:0] opcode, bit [7:0] tag, bit [15:0] address, bit [31:0] value);
        @(negedge clk);
        command_valid = 1'b1;
        command_data = pack_command(opcode, tag, address, value);
        @(negedge clk);
        command_valid = 1'b0;
        command_data = {$urandom, $urandom};
    endtask

    function automatic bit [15:0] random_address();
        case ($urandom % 8)
            0: return 16'(0 + $urandom % 8);
            1: return 16'h1000 + 16'(16 * ($urandom % 32) + 3);
            2: return 16'h1000 + 16'(16 * ($urandom % 32) + 6);
            3: return 16'h1000 + 16'($urandom % 512);
            4: return 16'h8000 + 16'($urandom % 256);
            5: return 16'h7F00 + 16'($urandom % 256);
            6: return 16'h7E00 + 16'($urandom % 256);
            default: return 16'($urandom % 16'h7E00);
        endcase
    endfunction

    // REFERENCE AT EVERY EDGE
    int load_phase = 0;
    bit previous_load = 1'b0;
    bit [42:0] previous_bridge = 43'd0;
    int bridge_write_samples = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset_n && cycle > 0 && (rsp_tvalid !== 1'b0 || rsp_tlast !== 1'b0 || rsp_tdata !== 32'd0)) begin
            $display("ERROR cycle %0d: reply port not low in reset", cycle);
            errors++;
        end
        if (reset_n) begin
            // Counter pulses
            if (lookup_unknown && unknown != 16'hFFFF) begin
                unknown++;
            end
            for (int k = 0; k < int'(parser_malformed) + int'(lookup_malformed); k++) begin
                if (malformed != 16'hFFFF) begin
                    malformed++;
                end
            end

            // Commands
            if (command_valid) begin
                model_command(command_data);
            end

            // Replies
            if (rsp_tvalid && rsp_tready) begin
                owed--;
                if (expect_reply.size() == 0) begin
                    $display("ERROR cycle %0d: reply word %h with none expected", cycle, rsp_tdata);
                    errors++;
                end else begin
                    if (rsp_tdata !== expect_reply[0] || rsp_tlast !== replies_seen[0]) begin
                        $display("ERROR cycle %0d: reply word %h last %0d, expected %h last %0d", cycle,
                                 rsp_tdata, rsp_tlast, expect_reply[0], replies_seen[0]);
                        errors++;
                    end
                    void'(expect_reply.pop_front());
                    replies_seen++;
                end
            end

            // Register bus
            if (register_write || register_read) begin
                bus_seen++;
                if (register_write && register_read) begin
                    $display("ERROR cycle %0d: bus write and read together", cycle);
                    errors++;
                end else if (expect_access.size() == 0 || expect_access[0] != (register_write ? 1 : 2)
                             || expect_address[0] != register_address
                             || (register_write && expect_data[0] != register_write_data)) begin
                    $display("ERROR cycle %0d: bus %s %h %h not expected (next %0d %h)", cycle,
                             register_write ? "write" : "read", register_address, register_write_data,
                             expect_access.size() ? expect_access[0] : -1,
                             expect_address.size() ? expect_address[0] : 16'hx);
                    errors++;
                end else begin
                    void'(expect_access.pop_front());
                    void'(expect_address.pop_front());
                    void'(expect_data.pop_front());
                end
                if (register_read) begin
                    fork
                        answer_read(register_address);
                    join_none
                end
            end

            // Bridge registers may change only at the edge that ends a d4_load cycle
            if ({scq_config_write, scq_config_read, scq_config_address, scq_config_data} != previous_bridge
                && !previous_load) begin
                $display("ERROR cycle %0d: bridge register changed outside d4_load", cycle);
                errors++;
            end
            previous_load = d4_load;
            previous_bridge = {scq_config_write, scq_config_read, scq_config_address, scq_config_data};

            // Bridge, sampled on the clk_d4 edge that starts each d4_load cycle
            if (load_phase == 3) begin
                if (scq_config_write || scq_config_read) begin
                    bridge_seen++;
                    if (loose_order) begin
                        if (scq_config_write) begin
                            while (loose_seen < loose_data.size() && loose_data[loose_seen] != scq_config_data) begin
                                loose_seen++;
                            end
                            if (loose_seen >= loose_data.size()) begin
                                $display("ERROR cycle %0d: bridge write %h out of order", cycle, scq_config_data);
                                errors++;
                            end
                            bridge_write_samples++;
                        end
                    end else if (expect_access.size() == 0 || expect_access[0] != (scq_config_write ? 3 : 4)
                                 || expect_address[0][8:0] != scq_config_address
                                 || (scq_config_write && expect_data[0] != scq_config_data)) begin
                        $display("ERROR cycle %0d: bridge access %0d/%0d %h not expected", cycle,
                                 scq_config_write, scq_config_read, scq_config_address);
                        errors++;
                    end else begin
                        void'(expect_access.pop_front());
                        void'(expect_address.pop_front());
                        void'(expect_data.pop_front());
                    end
                end
                if (scq_config_read) begin
                    scq_config_read_data <= bridge_value(scq_config_address);
                end else begin
                    scq_config_read_data <= $urandom;
                end
            end

            // Table commands
            if (table_valid && table_ready) begin
                tables_seen++;
                if (expect_access.size() == 0 || expect_access[0] != 5 || table_session != expect_data[0]
                    || table_insert != table_is_insert[0]
                    || (table_insert && table_channel != table_new_channel[0])) begin
                    $display("ERROR cycle %0d: table command %0d %h %0d not expected", cycle,
                             table_insert, table_session, table_channel);
                    errors++;
                end else begin
                    void'(expect_access.pop_front());
                    void'(expect_address.pop_front());
                    void'(expect_data.pop_front());
                    fork
                        answer_table(table_insert, table_channel);
                    join_none
                end
                void'(table_new_channel.pop_front());
                void'(table_is_insert.pop_front());
            end

            // Resynchronization
            if (resync_valid) begin
                if (expect_resync.size() == 0 || expect_resync[0] != resync_channel) begin
                    $display("ERROR cycle %0d: resync of channel %0d not expected", cycle, resync_channel);
                    errors++;
                end else begin
                    void'(expect_resync.pop_front());
                end
            end
        end
    end

    // RESPONDERS
    task automatic answer_read(bit [15:0] address);
        int delay = bus_delay(address);
        if (delay == 0) begin
            return;
        end
        repeat (delay - 1) @(negedge clk);
        @(negedge clk);
        register_ack = 1'b1;
        register_read_data = bus_value(address);
        @(negedge clk);
        register_ack = 1'b0;
        register_read_data = $urandom;
    endtask

    task automatic answer_table(bit insert, bit [4:0] channel);
        bit [1:0] result;
        bit       old_valid;
        bit [4:0] old_channel;
        @(negedge clk);
        table_ready = 1'b0;
        repeat (1 + $urandom % 10) @(negedge clk);
        result = $urandom;
        old_valid = (result <= 1) && ($urandom % 2);
        old_channel = ($urandom % 3 == 0) ? channel : 5'($urandom);
        if (!insert) begin
            result = ($urandom % 2) ? 2'd0 : 2'd2;
            old_valid = result == 0;
        end
        if (insert) begin
            insert_last = result;
            if (result >= 2 && insert_failed != 16'hFFFF) begin
                insert_failed++;
            end
            if (result <= 1) begin
                expect_resync.push_back(channel);
            end
            if (old_valid && old_channel != channel) begin
                expect_resync.push_back(old_channel);
            end
        end else if (old_valid) begin
            expect_resync.push_back(old_channel);
        end
        table_done = 1'b1;
        table_result = result;
        table_old_valid = old_valid;
        table_old_channel = old_channel;
        @(negedge clk);
        table_done = 1'b0;
        table_old_valid = $urandom;
        table_old_channel = $urandom;
        repeat ($urandom % 3) @(negedge clk);
        table_ready = 1'b1;
    endtask

    // STROBES AND BACK-PRESSURE
    int tready_percent = 100;

    always @(posedge clk) begin
        load_phase <= (load_phase + 1) % 4;
        d4_load <= load_phase == 3;
    end

    always @(negedge clk) begin
        rsp_tready = ($urandom % 100) < tready_percent;
    end

    // WATCHDOG
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    task automatic drain();
        int guard = 0;
        while ((expect_access.size() != 0 || expect_reply.size() != 0 || expect_resync.size() != 0)
               && guard < 5000) begin
            @(negedge clk);
            guard++;
        end
        repeat (40) @(negedge clk);
    endtask

    task automatic check_register(bit [15:0] address, bit [31:0] expected, string name);
        int replies_before = replies_seen;
        send_command(8'h02, 8'hA5, address, 32'd0);
        drain();
        if (replies_seen != replies_before + 2) begin
            $display("ERROR %s read gave no reply", name);
            errors++;
        end
        $display("%s read back as %h", name, expected);
    endtask

    // SEQUENCE
    initial begin : sequence_block
        int refused_before;
        int bridge_before;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));

        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        table_ready = 1'b1;
        repeat (4) @(negedge clk);

        // Every kind of command, sparse, with back-pressure on replies
        tready_percent = 60;
        for (int n = 0; n < 1500; n++) begin
            bit [7:0] opcode;
            case ($urandom % 10)
                0, 1, 2: opcode = 8'h02;
                3, 4, 5: opcode = 8'h01;
                6:       opcode = 8'h03;
                7:       opcode = 8'h04;
                8:       opcode = 8'h00;
                default: opcode = 8'($urandom);
            endcase
            send_command(opcode, 8'($urandom), random_address(), $urandom);
            repeat (14 + $urandom % 10) @(negedge clk);
        end
        drain();

        // Reads against a stalled reply port: eight are owed, the rest refused
        tready_percent = 0;
        repeat (4) @(negedge clk);
        for (int n = 0; n < 12; n++) begin
            send_command(8'h02, 8'(n), 16'h0000, 32'd0);
        end
        repeat (60) @(negedge clk);
        if (expect_reply.size() != 16 || rsp_tvalid !== 1'b1) begin
            $display("ERROR %0d reply words owed while stalled, expected 16", expect_reply.size());
            errors++;
        end
        tready_percent = 100;
        drain();

        // Full command queue: bridge writes arrive faster than they run
        refused_before = refused;
        bridge_before = bridge_write_samples;
        loose_order = 1'b1;
        for (int n = 0; n < 40; n++) begin
            @(negedge clk);
            command_valid = 1'b1;
            command_data = pack_command(8'h01, 8'd0, 16'h1003 + 16'(16 * (n % (NUM_CHANNELS - 2))), 32'(n + 1));
        end
        @(negedge clk);
        command_valid = 1'b0;
        repeat (600) @(negedge clk);
        loose_order = 1'b0;
        begin
            int accepted;
            int refused_now;
            accepted = bridge_write_samples - bridge_before;
            refused_now = dut.refused_count - refused_before;
            $display("queue full: %0d bridge writes executed, %0d refused", accepted, refused_now);
            if (accepted + refused_now != 40 || refused_now == 0 || accepted < 16) begin
                $display("ERROR accepted and refused commands do not add up to 40");
                errors++;
            end
            refused = refused + 16'(refused_now);
        end

        // Counter events
        for (int n = 0; n < 3000; n++) begin
            @(negedge clk);
            lookup_unknown = ($urandom % 3) == 0;
            parser_malformed = ($urandom % 4) == 0;
            lookup_malformed = ($urandom % 4) == 0;
        end
        @(negedge clk);
        lookup_unknown = 1'b0;
        parser_malformed = 1'b0;
        lookup_malformed = 1'b0;
        repeat (4) @(negedge clk);
        check_register(16'h0005, unknown, "UNKNOWN");
        check_register(16'h0006, malformed, "MALFORMED");
        check_register(16'h0003, {14'd0, insert_last, insert_failed}, "INSERT");
        check_register(16'h0004, refused, "REFUSED");

        // Saturation
        for (int n = 0; n < 66000; n++) begin
            @(negedge clk);
            lookup_unknown = 1'b1;
            parser_malformed = 1'b1;
            lookup_malformed = n % 2;
        end
        @(negedge clk);
        lookup_unknown = 1'b0;
        parser_malformed = 1'b0;
        lookup_malformed = 1'b0;
        check_register(16'h0005, unknown, "UNKNOWN");
        check_register(16'h0006, malformed, "MALFORMED");
        if (unknown != 16'hFFFF || malformed != 16'hFFFF) begin
            $display("ERROR reference counters did not saturate");
            errors++;
        end

        drain();
        if (expect_access.size() != 0 || expect_reply.size() != 0 || expect_resync.size() != 0) begin
            $display("ERROR %0d accesses, %0d reply words and %0d resyncs still expected",
                     expect_access.size(), expect_reply.size(), expect_resync.size());
            errors++;
        end
        $display("seen: %0d bus accesses, %0d bridge samples, %0d table commands, %0d reply words, %0d refused",
                 bus_seen, bridge_seen, tables_seen, replies_seen, refused);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
