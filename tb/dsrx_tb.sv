`timescale 1ns/1ps

interface dsrx_tb_if;
    logic clk_core;
    logic rst_core_n;
    logic rst_d2_n;
    logic rst_d4_n;
    logic scan_clk;
    logic scan_mode;
    logic scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;
    logic [63:0] s_axis_tdata;
    logic [7:0] s_axis_tkeep;
    logic s_axis_tlast;
    logic s_axis_tvalid;
    logic s_axis_tready;
    logic [31:0] rsp_tdata;
    logic rsp_tlast;
    logic rsp_tvalid;
    logic rsp_tready;
    logic scq_clk;
    logic [63:0] scq_data;
    logic [4:0] scq_channel;
    logic scq_sop;
    logic scq_eop;
    logic scq_valid;
    logic scq_ready;
    logic ofdm_clk;
    logic [63:0] ofdm_data;
    logic [7:0] ofdm_keep;
    logic ofdm_channel;
    logic ofdm_first;
    logic ofdm_last;
    logic ofdm_valid;
    logic ofdm_ready;
    longint cycle;
endinterface

package dsrx_bench_pkg;
    import dsrx_model_pkg::*;

    // FRAME FORMATS
    localparam int FORMAT_IPV4 = 0;
    localparam int FORMAT_IPV4_VLAN = 1;
    localparam int FORMAT_IPV6 = 2;
    localparam int FORMAT_IPV6_VLAN = 3;

    localparam int BAD_NONE = 0;
    localparam int BAD_ETHERTYPE = 1;
    localparam int BAD_VERSION = 2;
    localparam int BAD_HEADER_LENGTH = 3;
    localparam int BAD_PROTOCOL = 4;
    localparam int BAD_SESSION_ZERO = 5;
    localparam int BAD_KEEP_MIDDLE = 6;
    localparam int BAD_KEEP_HOLE = 7;
    localparam int BAD_VLAN_INNER = 8;
    localparam int BAD_KEEP_LATE = 9;

    function automatic void push_be16(ref logic [7:0] bytes[$], input int value);
        bytes.push_back(8'(value >> 8));
        bytes.push_back(8'(value));
    endfunction

    function automatic void push_be32(ref logic [7:0] bytes[$], input logic [31:0] value);
        bytes.push_back(value[31:24]);
        bytes.push_back(value[23:16]);
        bytes.push_back(value[15:8]);
        bytes.push_back(value[7:0]);
    endfunction

    // Frame bytes up to and including the DEPI sublayer.
    function automatic void push_headers(ref logic [7:0] bytes[$], input int format, logic [31:0] session,
                                         int seq, int stated_length, int bad);
        bit vlan = format == FORMAT_IPV4_VLAN || format == FORMAT_IPV6_VLAN;
        bit ipv6 = format == FORMAT_IPV6 || format == FORMAT_IPV6_VLAN;
        int ethertype = ipv6 ? 16'h86DD : 16'h0800;
        for (int i = 0; i < 6; i++)
            bytes.push_back(8'h02 + 8'(i));
        for (int i = 0; i < 6; i++)
            bytes.push_back(8'h10 + 8'(i));
        if (vlan) begin
            push_be16(bytes, 16'h8100);
            push_be16(bytes, 16'h0064);
            push_be16(bytes, bad == BAD_VLAN_INNER ? 16'h0806 : ethertype);
        end else begin
            push_be16(bytes, bad == BAD_ETHERTYPE ? 16'h88B5 : ethertype);
        end
        if (!ipv6) begin
            bytes.push_back(bad == BAD_VERSION ? 8'h65 : bad == BAD_HEADER_LENGTH ? 8'h46 : 8'h45);
            bytes.push_back(8'h00);
            push_be16(bytes, stated_length + 28);
            push_be16(bytes, seq);
            push_be16(bytes, 16'h4000);
            bytes.push_back(8'h40);
            bytes.push_back(bad == BAD_PROTOCOL ? 8'd17 : 8'd115);
            push_be16(bytes, 16'hBEEF);
            push_be32(bytes, 32'h0A00_0001);
            push_be32(bytes, 32'h0A00_0002);
        end else begin
            bytes.push_back(bad == BAD_VERSION ? 8'h40 : 8'h60);
            bytes.push_back(8'h00);
            push_be16(bytes, 16'h0000);
            push_be16(bytes, stated_length + 8);
            bytes.push_back(bad == BAD_PROTOCOL ? 8'd17 : 8'd115);
            bytes.push_back(8'h40);
            for (int i = 0; i < 32; i++)
                bytes.push_back(8'h20 + 8'(i));
        end
        push_be32(bytes, bad == BAD_SESSION_ZERO ? 32'h0 : session);
        bytes.push_back(8'hC0);
        bytes.push_back(8'h5A);
        push_be16(bytes, seq);
    endfunction

    function automatic logic [63:0] command(int opcode, logic [7:0] tag, int address, logic [31:0] data);
        logic [63:0] word;
        word = '0;
        word[7:0] = 8'(opcode);
        word[15:8] = tag;
        word[23:16] = 8'(address >> 8);
        word[31:24] = 8'(address);
        word[39:32] = data[31:24];
        word[47:40] = data[23:16];
        word[55:48] = data[15:8];
        word[63:56] = data[7:0];
        return word;
    endfunction

    // FRAME
    class frame_item;
        logic [63:0] beat_data[$];
        logic [7:0] beat_keep[$];
        int frame_bytes;                   // L2 bytes before any padding
        bit is_config;
        logic [31:0] session;
        int seq;
        int format;
        bit malformed;
        bit truncated;
        bit late_fault;                    // tkeep fault after the sequence number
        int reads;                         // read commands carried
        logic [7:0] read_tags[$];
        logic [15:0] read_addresses[$];
        packet_record packet;
        int channel_hint;
        bit may_discard;

        function void pack_beats(logic [7:0] bytes[$], bit hole, bit late_hole = 0);
            logic [63:0] word;
            logic [7:0] keep;
            int beats = (bytes.size() + 7) / 8;
            for (int b = 0; b < beats; b++) begin
                word = '0;
                keep = '0;
                for (int lane = 0; lane < 8; lane++)
                    if (8 * b + lane < bytes.size()) begin
                        word[8 * lane +: 8] = bytes[8 * b + lane];
                        keep[lane] = 1'b1;
                    end
                beat_data.push_back(word);
                beat_keep.push_back(keep);
            end
            if (late_hole && beats > 3)
                beat_keep[beats - 2] = 8'hEF;
            if (hole) begin
                if (beats > 2)
                    beat_keep[1] = 8'hEF;
                else
                    beat_keep[beats - 1] = 8'h0D;
            end
        endfunction
    endclass

    // TESTBENCH
    class dsrx_bench;
        virtual dsrx_tb_if vif;
        dsrx_model model;
        real period_ns;
        string test_name = "workload";
        int errors = 0;
        bit checks_armed = 0;                // set once the first reset has acted
        longint watchdog_cycles = 400000;

        function new(virtual dsrx_tb_if vif, real period_ns);
            this.vif = vif;
            this.period_ns = period_ns;
            model = new();
            seed_streams();
            foreach (gen_period[c]) begin
                gen_period[c] = 0;
                gen_skip[c] = -1;
                gen_format[c] = -1;
                gen_due[c] = 0;
                gen_length[c] = 0;
            end
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= 40)
                $error("%0t cycle %0d: %s", $realtime, vif.cycle, message);
            if (errors == 200) begin
                $display("BENCH FAIL too many errors");
                $finish;
            end
        endfunction

        function void note(string message);
            $display("NOTE %0d: %s", vif.cycle, message);
        endfunction

        function void result(string name, bit passed);
            $display("CASE %s %s", name, passed ? "PASS" : "FAIL");
        endfunction

        // RANDOM NUMBERS
        // Each stream has its own state, because processes that run at one edge may run in
        // any order, and the stimulus must not depend on the simulator.
        int unsigned random_state = 32'h2545_F491;   // test sequences
        int unsigned generator_state;
        int unsigned rsp_state;
        int unsigned scq_state;
        int unsigned ofdm_state;

        function int unsigned step_random(ref int unsigned state);
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int unsigned next_random();
            return step_random(random_state);
        endfunction

        function void seed_streams();
            generator_state = random_state ^ 32'h1B87_3593;
            rsp_state = random_state ^ 32'hCC9E_2D51;
            scq_state = random_state ^ 32'h85EB_CA6B;
            ofdm_state = random_state ^ 32'hC2B2_AE35;
        endfunction

        function int random_range(int low, int high);
            return low + int'(next_random() % (high - low + 1));
        endfunction

        // FRAMES
        frame_item frame_queue[$];
        int unsigned next_uid = 1;
        logic [7:0] next_tag = 8'h01;
        int ingress_mode = 0;                // 0 queue only, 1 workload generator

        // A data frame; payload content follows the packet's uid so that the output identifies it.
        // Padding fills the last beat with zero bytes after the IP packet when pad is set.
        function frame_item data_frame(int channel, logic [31:0] session, int seq, int length,
                                       int format = FORMAT_IPV4, int sent_length = -1,
                                       int bad = BAD_NONE, bit pad = 0, int stated = -1);
            frame_item f = new();
            logic [7:0] bytes[$];
            int unsigned uid = next_uid;
            bit mpt = !is_ofdm(channel);
            next_uid = (next_uid + 1) & 24'hFF_FFFF;
            if (next_uid == 0)
                next_uid = 1;
            if (sent_length < 0)
                sent_length = length;
            if (stated < 0)
                stated = length;
            push_headers(bytes, format, session, seq, stated, bad);
            for (int i = 0; i < sent_length; i++)
                bytes.push_back(mpt ? ts_byte(uid, i / 188, i % 188) : psp_byte(uid, i));
            f.frame_bytes = bytes.size();
            if (pad)
                while (bytes.size() % 8 != 0)
                    bytes.push_back(8'h00);
            f.pack_beats(bytes, bad == BAD_KEEP_MIDDLE || bad == BAD_KEEP_HOLE, bad == BAD_KEEP_LATE);
            f.session = session;
            f.seq = seq;
            f.format = format;
            f.malformed = bad != BAD_NONE && bad != BAD_KEEP_LATE;
            f.truncated = sent_length < length || bad == BAD_KEEP_LATE;
            f.late_fault = bad == BAD_KEEP_LATE;
            f.channel_hint = channel;
            f.packet = new(uid, channel, seq, mpt, length);
            return f;
        endfunction

        function frame_item config_frame(logic [63:0] commands[$], int extra_bytes = 0);
            frame_item f = new();
            logic [7:0] bytes[$];
            int length = 8 * commands.size() + extra_bytes;
            push_headers(bytes, FORMAT_IPV4, CONFIG_SESSION, 0, length, BAD_NONE);
            foreach (commands[i]) begin
                for (int b = 0; b < 8; b++)
                    bytes.push_back(commands[i][8 * b +: 8]);
                if (commands[i][7:0] == 8'h02) begin
                    f.read_tags.push_back(commands[i][15:8]);
                    f.read_addresses.push_back({commands[i][23:16], commands[i][31:24]});
                end
            end
            for (int i = 0; i < extra_bytes; i++)
                bytes.push_back(8'h02);
            f.frame_bytes = bytes.size();
            f.pack_beats(bytes, 0);
            f.is_config = 1;
            f.session = CONFIG_SESSION;
            f.reads = f.read_tags.size();
            return f;
        endfunction

        // INGRESS DRIVER
        frame_item current_frame;
        int beat_index = 0;
        longint accepted_bytes = 0;          // L2 frame bytes, bench padding left out
        longint accepted_beats = 0;
        longint tready_low_cycles = 0;
        longint frames_sent = 0;
        longint first_accept_cycle = -1;
        longint tready_rise_cycle = -1;
        logic previous_tready = 1'b0;
        bit d4_window = 0;                   // SC-QAM packets may be discarded by a release reset
        bit d2_window = 0;
        logic [63:0] drive_data = '0;
        logic [7:0] drive_keep = '0;
        logic drive_last = 1'b0;
        logic drive_valid = 1'b0;

        function void frame_started(frame_item f);
            int channel;
            if (f.is_config || f.packet == null)
                return;
            if (f.late_fault)
                model.malformed++;
            channel = model.arrival(f.packet, f.session, f.malformed, vif.cycle);
            if (channel >= 0) begin
                if ((d4_window && !is_ofdm(channel)) || (d2_window && is_ofdm(channel)) || f.may_discard)
                    f.packet.may_discard = 1;
            end
        endfunction

        function void frame_finished(frame_item f);
            frames_sent++;
            if (f.is_config) begin
                foreach (f.read_tags[i]) begin
                    expected_tags.push_back(f.read_tags[i]);
                    expected_addresses.push_back(f.read_addresses[i]);
                end
            end else if (f.truncated && f.packet != null) begin
                model.mark_truncated(f.packet);
            end
        endfunction

        // Called at every rising core edge. The module drives the next beat from drive_*.
        function void ingress_edge();
            int remaining;
            if (!vif.rst_core_n) begin
                if (current_frame != null && beat_index > 0) begin
                    current_frame = null;
                    beat_index = 0;
                end
            end else begin
                if (vif.s_axis_tready && !previous_tready)
                    tready_rise_cycle = vif.cycle;
                if (!vif.s_axis_tready && checks_armed)
                    tready_low_cycles++;
                if (vif.s_axis_tvalid && vif.s_axis_tready && current_frame != null) begin
                    remaining = current_frame.frame_bytes - 8 * beat_index;
                    accepted_bytes += remaining < 0 ? 0 : remaining > 8 ? 8 : remaining;
                    accepted_beats++;
                    if (first_accept_cycle < 0)
                        first_accept_cycle = vif.cycle;
                    if (beat_index == 0)
                        frame_started(current_frame);
                    if (vif.s_axis_tlast) begin
                        frame_finished(current_frame);
                        current_frame = null;
                        beat_index = 0;
                    end else begin
                        beat_index++;
                    end
                end
            end
            previous_tready = vif.s_axis_tready;

            if (current_frame == null) begin
                if (frame_queue.size() > 0)
                    current_frame = frame_queue.pop_front();
                else if (ingress_mode == 1 && vif.rst_core_n)
                    current_frame = workload_frame();
                beat_index = 0;
            end
            if (current_frame != null) begin
                drive_valid = 1'b1;
                drive_data = current_frame.beat_data[beat_index];
                drive_keep = current_frame.beat_keep[beat_index];
                drive_last = beat_index == current_frame.beat_data.size() - 1;
            end else begin
                drive_valid = 1'b0;
                drive_data = '0;
                drive_keep = '0;
                drive_last = 1'b0;
            end
        endfunction

        task send(frame_item f);
            frame_queue.push_back(f);
        endtask

        task wait_ingress_idle();
            do
                tick();
            while (frame_queue.size() != 0 || current_frame != null);
        endtask

        // The test sequence acts 1 ns after a core edge, once every process of the edge has
        // run, so that what it hands to them does not depend on the order a simulator picks.
        task tick();
            @(posedge vif.clk_core);
            #1;
        endtask

        task wait_cycles(int count);
            repeat (count)
                tick();
        endtask

        // RESPONSES
        logic [7:0] expected_tags[$];
        logic [15:0] expected_addresses[$];
        logic [31:0] reply_values[$];
        logic [7:0] reply_tags[$];
        logic [31:0] reply_header = '0;
        bit reply_half = 0;
        int rsp_ready_mode = 0;              // 0 high, 1 random, 2 low
        bit rsp_previous_stall = 0;
        logic [32:0] rsp_previous = '0;
        longint replies_received = 0;
        longint rsp_epoch = 0;
        longint rsp_stall_epoch = 0;
        logic rsp_ready_next = 1'b1;

        function void response_edge();
            if (!vif.rst_core_n) begin
                reply_half = 0;
                rsp_previous_stall = 0;
            end else if (checks_armed) begin
                if (rsp_previous_stall && rsp_stall_epoch == rsp_epoch
                        && (!vif.rsp_tvalid || {vif.rsp_tlast, vif.rsp_tdata} !== rsp_previous))
                    fail("rsp_ dropped or changed a word before its transfer");
                if (vif.rsp_tvalid && vif.rsp_tready) begin
                    if (!reply_half) begin
                        if (vif.rsp_tlast)
                            fail($sformatf("reply header %08x carries rsp_tlast", vif.rsp_tdata));
                        reply_header = vif.rsp_tdata;
                        reply_half = 1;
                    end else begin
                        if (!vif.rsp_tlast)
                            fail("second reply word without rsp_tlast");
                        reply_half = 0;
                        replies_received++;
                        if (expected_tags.size() == 0) begin
                            fail($sformatf("reply %08x %08x with no read owed", reply_header, vif.rsp_tdata));
                        end else begin
                            if (reply_header[31:24] !== expected_tags[0] || reply_header[15:0] !== expected_addresses[0]
                                    || reply_header[23:16] !== 8'h00)
                                fail($sformatf("reply header %08x, expected tag %02x address %04x status 0",
                                               reply_header, expected_tags[0], expected_addresses[0]));
                            void'(expected_tags.pop_front());
                            void'(expected_addresses.pop_front());
                        end
                        reply_tags.push_back(reply_header[31:24]);
                        reply_values.push_back(vif.rsp_tdata);
                    end
                end
                rsp_previous_stall = vif.rsp_tvalid && !vif.rsp_tready;
                rsp_previous = {vif.rsp_tlast, vif.rsp_tdata};
                rsp_stall_epoch = rsp_epoch;
            end
            case (rsp_ready_mode)
                0: rsp_ready_next = 1'b1;
                1: rsp_ready_next = step_random(rsp_state) % 3 != 0;
                default: rsp_ready_next = 1'b0;
            endcase
        endfunction

        // CONFIGURATION ACCESS
        // Sends the commands in one frame and returns the values of its reads, in order.
        task exchange(input logic [63:0] commands[$], output logic [31:0] values[$]);
            frame_item f = config_frame(commands);
            longint deadline;
            int owed = f.reads;
            values.delete();
            reply_values.delete();
            reply_tags.delete();
            send(f);
            deadline = vif.cycle + 6000;
            while (reply_values.size() < owed && vif.cycle < deadline)
                tick();
            if (reply_values.size() < owed)
                fail($sformatf("%0d of %0d replies missing", owed - reply_values.size(), owed));
            foreach (reply_values[i])
                values.push_back(reply_values[i]);
            while (values.size() < owed)
                values.push_back(32'hDEAD_BEEF);
        endtask

        function logic [7:0] take_tag();
            logic [7:0] tag = next_tag;
            next_tag = next_tag + 8'd1;
            if (next_tag == 8'h00)
                next_tag = 8'h01;
            return tag;
        endfunction

        task read_register(int address, output logic [31:0] value);
            logic [63:0] commands[$];
            logic [31:0] values[$];
            commands.push_back(command(8'h02, take_tag(), address, 0));
            exchange(commands, values);
            value = values[0];
        endtask

        task read_registers(input int addresses[$], output logic [31:0] values[$]);
            logic [63:0] commands[$];
            logic [31:0] part[$];
            values.delete();
            for (int i = 0; i < addresses.size(); i++) begin
                commands.push_back(command(8'h02, take_tag(), addresses[i], 0));
                if (commands.size() == 8 || i == addresses.size() - 1) begin
                    exchange(commands, part);
                    foreach (part[j])
                        values.push_back(part[j]);
                    commands.delete();
                end
            end
        endtask

        task expect_register(int address, logic [31:0] expected, string what);
            logic [31:0] value;
            read_register(address, value);
            if (value !== expected)
                fail($sformatf("%s: register %04x reads %08x, expected %08x", what, address, value, expected));
        endtask

        // Writes go out in frames of up to seven, each closed by a read that proves execution.
        task write_registers(input int addresses[$], input logic [31:0] data[$]);
            logic [63:0] commands[$];
            logic [31:0] values[$];
            for (int i = 0; i < addresses.size(); i++) begin
                commands.push_back(command(8'h01, 8'h00, addresses[i], data[i]));
                mirror_write(addresses[i], data[i], 1);
                if (commands.size() == 7 || i == addresses.size() - 1) begin
                    commands.push_back(command(8'h02, take_tag(), REG_ID, 0));
                    exchange(commands, values);
                    commands.delete();
                end
            end
            for (int i = 0; i < addresses.size(); i++)
                mirror_write(addresses[i], data[i], 0);
        endtask

        task write_register(int address, logic [31:0] value);
            int addresses[$];
            logic [31:0] data[$];
            addresses.push_back(address);
            data.push_back(value);
            write_registers(addresses, data);
        endtask

        // Quota bounds span the old and new value until the write has surely executed.
        function void mirror_write(int address, logic [31:0] value, bit in_flight);
            int channel;
            int r;
            channel_model ch;
            if (address == REG_RESYNC) begin
                model.resync_count = value[3:0];
                return;
            end
            if (address < 16'h1000 || address >= 16'h1000 + 16 * CHANNEL_SPACE)
                return;
            channel = (address - 16'h1000) / 16;
            r = (address - 16'h1000) % 16;
            if (!channel_exists(channel))
                return;
            ch = model.channels[channel];
            case (r)
                CH_QUOTA: begin
                    if (in_flight) begin
                        ch.quota_low = value[8:0] < ch.quota ? value[8:0] : ch.quota;
                        ch.quota_high = value[8:0] > ch.quota ? value[8:0] : ch.quota;
                    end else begin
                        ch.quota = value[8:0];
                        ch.quota_low = ch.quota;
                        ch.quota_high = ch.quota;
                    end
                end
                CH_TIMEOUT: ch.timeout = value[11:0];
                CH_TARGET: ch.target = is_ofdm(channel) ? value[11:0] : value[5:0];
                CH_RATE: ch.rate = is_ofdm(channel) ? 0 : value[23:0];
                default: ;
            endcase
        endfunction

        // SESSIONS
        logic [31:0] session_of[CHANNEL_SPACE];
        int next_seq[CHANNEL_SPACE];

        task insert_sessions(input logic [31:0] sessions[$], input int channels[$]);
            logic [63:0] commands[$];
            logic [31:0] values[$];
            int expected[$];
            for (int i = 0; i < sessions.size(); i++) begin
                commands.push_back(command(8'h03, 8'h00, channels[i], sessions[i]));
                commands.push_back(command(8'h02, take_tag(), REG_INSERT, 0));
                expected.push_back(model.insert(sessions[i], channels[i]));
                expected.push_back(model.failed_inserts);
                if (channel_exists(channels[i]) && expected[expected.size() - 2] < 2)
                    session_of[channels[i]] = sessions[i];
                if (commands.size() == 8 || i == sessions.size() - 1) begin
                    exchange(commands, values);
                    foreach (values[j])
                        if (values[j][17:16] !== 2'(expected[2 * j]) || values[j][15:0] !== 16'(expected[2 * j + 1]))
                            fail($sformatf("INSERT reads %08x after an insert, expected result %0d with %0d failed",
                                           values[j], expected[2 * j], expected[2 * j + 1]));
                    commands.delete();
                    expected.delete();
                end
            end
        endtask

        task delete_session(logic [31:0] session);
            logic [63:0] commands[$];
            logic [31:0] values[$];
            commands.push_back(command(8'h04, 8'h00, 0, session));
            commands.push_back(command(8'h02, take_tag(), REG_ID, 0));
            model.delete_session(session);
            exchange(commands, values);
        endtask

        // A session ID that the table can take, away from the configuration session.
        // Sessions of one batch also stay clear of each other's entries.
        function logic [31:0] fresh_session(int salt, logic [31:0] batch[$]);
            logic [31:0] candidate;
            bit clear;
            for (int attempt = 0; attempt < 1000; attempt++) begin
                candidate = 32'h5100_0000 ^ (32'(salt) * 32'h0101_0F11) ^ (32'(attempt) * 32'h9E37_79B1);
                clear = candidate != 0 && candidate != CONFIG_SESSION && model.insert_result(candidate) < 2
                        && model.lookup(candidate) < 0;
                foreach (batch[i])
                    if (hash_way0(batch[i]) == hash_way0(candidate) || hash_way1(batch[i]) == hash_way1(candidate))
                        clear = 0;
                if (clear)
                    return candidate;
            end
            return 32'h7777_0000 + 32'(salt);
        endfunction

        task open_channels(input int channels[$]);
            logic [31:0] sessions[$];
            foreach (channels[i])
                sessions.push_back(fresh_session(channels[i] + 64 * int'(next_uid % 97), sessions));
            insert_sessions(sessions, channels);
            foreach (channels[i])
                next_seq[channels[i]] = 0;
        endtask

        // PACKETS
        function frame_item packet(int channel, int seq, int length = -1, int format = FORMAT_IPV4);
            if (length < 0)
                length = is_ofdm(channel) ? 200 : 188;
            return data_frame(channel, session_of[channel], seq, length, format);
        endfunction

        task send_packet(int channel, int seq, int length = -1, int format = FORMAT_IPV4);
            send(packet(channel, seq, length, format));
        endtask

        task send_next(int channel, int length = -1, int format = FORMAT_IPV4);
            send_packet(channel, next_seq[channel], length, format);
            next_seq[channel] = (next_seq[channel] + 1) % 65536;
        endtask

        // SC-QAM PORT
        int scq_ready_mode = 0;              // 0 high, 1 random, 2 low
        int scq_words = 0;
        int scq_ts_channel = 0;
        logic [7:0] scq_bytes[188];
        longint scq_epoch = 0;
        longint scq_ts_epoch = 0;
        bit scq_previous_stall = 0;
        logic [73:0] scq_previous = '0;
        longint scq_stall_epoch = 0;
        int scq_gap = 0;
        int scq_max_gap = 0;
        bit scq_gap_check = 0;
        bit underflow_watch = 0;
        int d4_low_edges = 0;
        longint scq_transfers = 0;
        realtime scq_rise_time = -1.0;
        logic scq_ready_next = 1'b1;

        // The port registers clear at the third scq_clk edge after the reset is asserted, so the
        // outputs sampled at the fourth edge must be low.
        function void scq_edge();
            scq_rise_time = $realtime;
            if (!vif.rst_d4_n || !vif.rst_core_n)
                d4_low_edges++;
            else
                d4_low_edges = 0;
            if (checks_armed && vif.rst_core_n) begin
                if (d4_low_edges >= 4 && (vif.scq_valid !== 1'b0 || vif.scq_data !== '0 || vif.scq_sop !== 1'b0
                        || vif.scq_eop !== 1'b0 || vif.scq_channel !== '0))
                    fail("SC-QAM outputs not low while rst_d4_n is asserted");
                if (scq_previous_stall && scq_stall_epoch == scq_epoch && d4_low_edges == 0
                        && (!vif.scq_valid || {vif.scq_channel, vif.scq_sop, vif.scq_eop, vif.scq_data, 3'b000} !== scq_previous))
                    fail("SC-QAM word dropped or changed before its transfer");
                if (vif.scq_valid && vif.scq_ready) begin
                    scq_transfers++;
                    if (scq_words > 0 && scq_gap > scq_max_gap)
                        scq_max_gap = scq_gap;
                    if (scq_gap_check && scq_words > 0 && scq_gap > 4)
                        fail($sformatf("SC-QAM channel %0d: %0d cycles between words of one TS", scq_ts_channel, scq_gap));
                    scq_gap = 0;
                    scq_take_word();
                end else if (scq_words > 0) begin
                    scq_gap++;
                end
                scq_previous_stall = vif.scq_valid && !vif.scq_ready;
                scq_previous = {vif.scq_channel, vif.scq_sop, vif.scq_eop, vif.scq_data, 3'b000};
                scq_stall_epoch = scq_epoch;
            end
            case (scq_ready_mode)
                0: scq_ready_next = 1'b1;
                1: scq_ready_next = step_random(scq_state) % 2 == 0;
                default: scq_ready_next = 1'b0;
            endcase
            scq_pulse_check();
        endfunction

        function void scq_take_word();
            if (vif.scq_sop) begin
                if (scq_words != 0 && scq_ts_epoch == scq_epoch)
                    fail($sformatf("SC-QAM channel %0d: TS cut after %0d words", scq_ts_channel, scq_words));
                scq_words = 0;
                scq_ts_channel = vif.scq_channel;
                scq_ts_epoch = scq_epoch;
                if (vif.scq_data[7:0] !== 8'h47)
                    fail($sformatf("SC-QAM channel %0d: first word lacks the sync byte (%016x)", vif.scq_channel, vif.scq_data));
            end else if (scq_words == 0) begin
                fail($sformatf("SC-QAM channel %0d: word without scq_sop outside a TS", vif.scq_channel));
                return;
            end else if (vif.scq_channel != scq_ts_channel) begin
                fail($sformatf("SC-QAM: channel %0d word inside a TS of channel %0d", vif.scq_channel, scq_ts_channel));
            end
            if (vif.scq_eop != (scq_words == 23))
                fail($sformatf("SC-QAM channel %0d: scq_eop %0d on word %0d", vif.scq_channel, vif.scq_eop, scq_words));
            if (scq_words == 23 && vif.scq_data[63:32] !== 32'h0)
                fail($sformatf("SC-QAM channel %0d: word 24 lanes 4 to 7 not zero", vif.scq_channel));
            for (int lane = 0; lane < 8; lane++)
                if (8 * scq_words + lane < 188)
                    scq_bytes[8 * scq_words + lane] = vif.scq_data[8 * lane +: 8];
            scq_words++;
            if (scq_words == 24) begin
                scq_words = 0;
                scq_check_ts(scq_ts_channel);
            end
        endfunction

        function void scq_check_ts(int channel);
            channel_model ch;
            int nulls_before;
            if (!channel_exists(channel) || is_ofdm(channel)) begin
                model.fail($sformatf("SC-QAM TS on channel %0d", channel));
                return;
            end
            ch = model.channels[channel];
            nulls_before = ch.null_ts;
            model.scq_ts(channel, scq_bytes, vif.cycle);
            if (underflow_watch && ch.inrate && ch.started && ch.null_ts != nulls_before)
                model.fail($sformatf("SC-QAM channel %0d: null TS after start (underflow)", channel));
        endfunction

        // OFDM PORT
        int ofdm_ready_mode = 0;
        bit ofdm_open = 0;
        int ofdm_packet_channel = 0;
        logic [7:0] ofdm_bytes[$];
        longint ofdm_epoch = 0;
        longint ofdm_packet_epoch = 0;
        bit ofdm_previous_stall = 0;
        logic [81:0] ofdm_previous = '0;
        longint ofdm_stall_epoch = 0;
        int d2_low_edges = 0;
        longint ofdm_transfers = 0;
        realtime ofdm_rise_time = -1.0;
        logic ofdm_ready_next = 1'b1;

        function void ofdm_edge();
            ofdm_rise_time = $realtime;
            if (!vif.rst_d2_n || !vif.rst_core_n)
                d2_low_edges++;
            else
                d2_low_edges = 0;
            if (checks_armed && vif.rst_core_n) begin
                if (d2_low_edges >= 4 && (vif.ofdm_valid !== 1'b0 || vif.ofdm_data !== '0 || vif.ofdm_keep !== '0
                        || vif.ofdm_first !== 1'b0 || vif.ofdm_last !== 1'b0 || vif.ofdm_channel !== 1'b0))
                    fail("OFDM outputs not low while rst_d2_n is asserted");
                if (ofdm_previous_stall && ofdm_stall_epoch == ofdm_epoch && d2_low_edges == 0
                        && (!vif.ofdm_valid || {vif.ofdm_channel, vif.ofdm_first, vif.ofdm_last, vif.ofdm_keep, vif.ofdm_data}
                            !== ofdm_previous))
                    fail("OFDM word dropped or changed before its transfer");
                if (vif.ofdm_valid && vif.ofdm_ready) begin
                    ofdm_transfers++;
                    ofdm_take_word();
                end
                ofdm_previous_stall = vif.ofdm_valid && !vif.ofdm_ready;
                ofdm_previous = {vif.ofdm_channel, vif.ofdm_first, vif.ofdm_last, vif.ofdm_keep, vif.ofdm_data};
                ofdm_stall_epoch = ofdm_epoch;
            end
            case (ofdm_ready_mode)
                0: ofdm_ready_next = 1'b1;
                1: ofdm_ready_next = step_random(ofdm_state) % 2 == 0;
                default: ofdm_ready_next = 1'b0;
            endcase
            ofdm_pulse_check();
        endfunction

        function void ofdm_take_word();
            int count;
            if (vif.ofdm_first) begin
                if (ofdm_open && ofdm_packet_epoch == ofdm_epoch)
                    fail($sformatf("OFDM channel %0d: packet cut after %0d bytes", 30 + ofdm_packet_channel, ofdm_bytes.size()));
                ofdm_open = 1;
                ofdm_bytes.delete();
                ofdm_packet_channel = vif.ofdm_channel;
                ofdm_packet_epoch = ofdm_epoch;
            end else if (!ofdm_open) begin
                fail("OFDM word without ofdm_first outside a packet");
                return;
            end else if (vif.ofdm_channel != ofdm_packet_channel) begin
                fail("OFDM words of two channels interleave");
            end
            count = 0;
            if (!vif.ofdm_last && vif.ofdm_keep !== 8'hFF)
                fail($sformatf("OFDM keep %02x before the last word", vif.ofdm_keep));
            if (vif.ofdm_last) begin
                while (count < 8 && vif.ofdm_keep[count])
                    count++;
                if (count == 0 || vif.ofdm_keep !== 8'((1 << count) - 1))
                    fail($sformatf("OFDM last keep %02x not contiguous from lane 0", vif.ofdm_keep));
            end else begin
                count = 8;
            end
            for (int lane = 0; lane < count; lane++)
                ofdm_bytes.push_back(vif.ofdm_data[8 * lane +: 8]);
            if (ofdm_bytes.size() > 1472) begin
                fail("OFDM packet longer than 1472 bytes");
                ofdm_open = 0;
            end
            if (vif.ofdm_last) begin
                ofdm_open = 0;
                model.ofdm_packet(30 + ofdm_packet_channel, ofdm_bytes, vif.cycle);
            end
        endfunction

        // RESET EPOCHS
        // Partial TS and packets cut by a reset are allowed, so every reset opens a new epoch.
        // A reset shorter than a cycle is seen by no core edge, yet it resets the block, so the
        // frame on the bus is given up at the falling reset edge, even one not yet accepted.
        realtime core_fall_time = -1.0;
        realtime core_rise_time = -1.0;

        function void core_reset_fall();
            current_frame = null;
            beat_index = 0;
            scq_epoch++;
            ofdm_epoch++;
            rsp_epoch++;
            core_fall_time = $realtime;
            awaiting_restart = 1;
            first_high_edge = -1;
        endfunction

        function void d4_reset_fall();
            scq_epoch++;
        endfunction

        function void d2_reset_fall();
            ofdm_epoch++;
        endfunction

        // CHANGES ONLY AFTER A CLOCK EDGE
        function void scq_output_change();
            if (checks_armed && $realtime != scq_rise_time && $realtime != core_fall_time)
                fail("SC-QAM output changed away from a rising edge of scq_clk");
        endfunction

        function void ofdm_output_change();
            if (checks_armed && $realtime != ofdm_rise_time && $realtime != core_fall_time)
                fail("OFDM output changed away from a rising edge of ofdm_clk");
        endfunction

        function void core_output_change();
            if (checks_armed && $realtime != core_rise_time && $realtime != core_fall_time)
                fail("core output changed away from a rising edge of clk_core");
        endfunction

        // FORWARDED CLOCK PHASE
        longint core_edges = 0;
        longint first_high_edge = -1;
        longint scq_last_rise_edge = -1;
        longint ofdm_last_rise_edge = -1;
        realtime scq_high_start = 0.0;
        realtime scq_low_start = 0.0;
        realtime ofdm_high_start = 0.0;
        realtime ofdm_low_start = 0.0;
        longint restart_offset = -1;
        int restarts = 0;
        int core_low_edges = 0;
        bit awaiting_restart = 0;

        function void core_rise();
            core_rise_time = $realtime;
            core_edges++;
            if (!vif.rst_core_n) begin
                core_low_edges++;
                awaiting_restart = 1;
                first_high_edge = -1;
            end else begin
                core_low_edges = 0;
                if (first_high_edge < 0)
                    first_high_edge = core_edges;
            end
        endfunction

        // Clock checks sit at the falling core edge, when every rising edge of the step has settled.
        function void core_fall();
            longint offset;
            bit running;
            if (!checks_armed)
                return;
            if (core_low_edges >= 6 && (vif.scq_clk !== 1'b0 || vif.ofdm_clk !== 1'b0))
                fail("forwarded clocks not low during core reset");
            if (scq_rise_time == core_rise_time && scq_last_rise_edge != core_edges) begin
                if (ofdm_rise_time != core_rise_time)
                    fail("scq_clk rose without ofdm_clk");
                // A pulse shorter than the rest of a clk_d4 period may leave the clocks running,
                // so such a rise is held to the phase of the first restart alone.
                if (awaiting_restart && vif.rst_core_n && first_high_edge >= 0) begin
                    offset = core_edges - first_high_edge;
                    running = scq_last_rise_edge >= 0 && core_edges - scq_last_rise_edge == 4;
                    if (restart_offset < 0)
                        restart_offset = offset;
                    else if (running ? offset % 4 != restart_offset % 4 : offset != restart_offset)
                        fail($sformatf("scq_clk rose %0d core edges after reset, first restart after %0d",
                                       offset, restart_offset));
                    restarts++;
                    awaiting_restart = 0;
                end else if (scq_last_rise_edge >= 0 && core_edges - scq_last_rise_edge != 4 && !awaiting_restart) begin
                    fail($sformatf("scq_clk period of %0d core cycles", core_edges - scq_last_rise_edge));
                end
                scq_last_rise_edge = core_edges;
            end
            if (ofdm_rise_time == core_rise_time && ofdm_last_rise_edge != core_edges) begin
                if (ofdm_last_rise_edge >= 0 && core_edges - ofdm_last_rise_edge != 2 && !awaiting_restart
                        && scq_last_rise_edge != core_edges)
                    fail($sformatf("ofdm_clk period of %0d core cycles", core_edges - ofdm_last_rise_edge));
                ofdm_last_rise_edge = core_edges;
            end

            // Outputs in core reset
            if (!vif.rst_core_n && core_low_edges >= 1) begin
                if (vif.rsp_tvalid !== 1'b0 || vif.rsp_tdata !== '0 || vif.rsp_tlast !== 1'b0 || vif.s_axis_tready !== 1'b0)
                    fail("core outputs not low during core reset");
                if (vif.scq_valid !== 1'b0 || vif.ofdm_valid !== 1'b0)
                    fail("release outputs not low during core reset");
            end
        endfunction

        function void scq_pulse_check();
            if (checks_armed && $realtime - scq_low_start < 2.0 * period_ns - 0.01)
                fail($sformatf("scq_clk low for %0.3f ns", $realtime - scq_low_start));
            scq_high_start = $realtime;
        endfunction

        function void scq_clock_fall();
            if (checks_armed && ($realtime - scq_high_start > 2.0 * period_ns + 0.01
                    || $realtime - scq_high_start < 2.0 * period_ns - 0.01))
                fail($sformatf("scq_clk high for %0.3f ns", $realtime - scq_high_start));
            scq_low_start = $realtime;
        endfunction

        function void ofdm_pulse_check();
            if (checks_armed && $realtime - ofdm_low_start < period_ns - 0.01)
                fail($sformatf("ofdm_clk low for %0.3f ns", $realtime - ofdm_low_start));
            ofdm_high_start = $realtime;
            if (checks_armed && $realtime != core_rise_time)
                fail("ofdm_clk rose away from a rising edge of clk_core");
        endfunction

        function void ofdm_clock_fall();
            if (checks_armed && ($realtime - ofdm_high_start > period_ns + 0.01
                    || $realtime - ofdm_high_start < period_ns - 0.01))
                fail($sformatf("ofdm_clk high for %0.3f ns", $realtime - ofdm_high_start));
            ofdm_low_start = $realtime;
        endfunction

        // BRING-UP
        // The first beat of a read frame waits on the bus during initialization, so the cycle in
        // which s_axis_tready rises must accept it.
        task bring_up(bit core = 1, bit offer = 1);
            longint release_cycle;
            frame_item probe;
            logic [63:0] commands[$];
            logic [31:0] values[$];
            if (offer) begin
                commands.push_back(command(8'h02, take_tag(), REG_ID, 0));
                commands.push_back(command(8'h02, take_tag(), REG_FREE, 0));
                probe = config_frame(commands);
                frame_queue.push_front(probe);
            end
            @(negedge vif.clk_core);
            vif.rst_core_n = 1'b1;
            vif.rst_d2_n = 1'b1;
            vif.rst_d4_n = 1'b1;
            release_cycle = vif.cycle;
            tready_rise_cycle = -1;
            first_accept_cycle = -1;
            while (!vif.s_axis_tready && vif.cycle < release_cycle + 400)
                tick();
            tick();
            if (tready_rise_cycle < 0) begin
                fail("s_axis_tready never rose after reset");
            end else begin
                if (tready_rise_cycle - release_cycle > 300)
                    fail($sformatf("s_axis_tready rose %0d cycles after reset", tready_rise_cycle - release_cycle));
                if (offer && first_accept_cycle != tready_rise_cycle)
                    fail($sformatf("beat offered at s_axis_tready rise (cycle %0d) accepted at %0d",
                                   tready_rise_cycle, first_accept_cycle));
                note($sformatf("s_axis_tready rose %0d cycles after reset", tready_rise_cycle - release_cycle));
            end
            tready_low_cycles = 0;
            if (offer) begin
                while (reply_values.size() < 2 && vif.cycle < release_cycle + 3000)
                    tick();
                if (reply_values.size() < 2)
                    fail("no reply to the first command after initialization");
                else if (reply_values[0] !== 32'h4453_5258 || reply_values[1] !== 32'd384)
                    fail($sformatf("first reads after initialization gave ID %08x FREE %0d",
                                   reply_values[0], reply_values[1]));
                reply_values.delete();
                reply_tags.delete();
            end
        endtask

        // Asserts the core reset at the given time and clears everything that the block forgets.
        task core_reset(real low_ns);
            vif.rst_core_n = 1'b0;
            model.reset();
            expected_tags.delete();
            expected_addresses.delete();
            reply_values.delete();
            reply_tags.delete();
            scq_words = 0;
            ofdm_open = 0;
            foreach (next_seq[c])
                next_seq[c] = 0;
            #(low_ns);
        endtask

        // CHECKS AFTER TRAFFIC
        // Waits until every packet that must leave has left, or the limit passes.
        // Optional packets are waited for while data still leaves, and for one gap timeout more.
        task drain(int limit_cycles);
            longint deadline = vif.cycle + limit_cycles;
            longint sent = -1;
            longint quiet_since = vif.cycle;
            longint patience;
            wait_ingress_idle();
            while (vif.cycle < deadline) begin
                patience = 3000;
                foreach (model.channels[c]) begin
                    if (model.channels[c] == null)
                        continue;
                    model.channels[c].update_time(vif.cycle);
                    if (model.channels[c].pending.size() > 0 && (model.channels[c].timeout + 2) * SCAN_PERIOD + 1000 > patience)
                        patience = (model.channels[c].timeout + 2) * SCAN_PERIOD + 1000;
                end
                if (model.pending_count() == 0)
                    break;
                if (model.progress() != sent) begin
                    sent = model.progress();
                    quiet_since = vif.cycle;
                end
                if (model.pending_required() == 0 && vif.cycle - quiet_since > patience)
                    break;
                wait_cycles(64);
            end
            if (model.pending_required() != 0) begin
                fail($sformatf("%0d packets still not sent after %0d cycles", model.pending_required(), limit_cycles));
                model.report_pending(12);
            end
        endtask

        // Leaves time for optional packets and timeouts, then closes the books and reads the counters.
        task settle_and_check(int settle_cycles, bit check_counts, input int channels_list[$]);
            logic [31:0] values[$];
            int addresses[$];
            channel_model ch;
            int lost;
            wait_cycles(settle_cycles);
            model.finish(vif.cycle);
            errors += model.errors;
            model.errors = 0;
            addresses.push_back(REG_FREE);
            addresses.push_back(REG_TRUNCATED);
            addresses.push_back(REG_UNKNOWN);
            addresses.push_back(REG_MALFORMED);
            read_registers(addresses, values);
            if (values[0] !== 32'd384)
                fail($sformatf("FREE reads %0d after the traffic drained, expected 384", values[0]));
            if (check_counts) begin
                if (values[1] !== 32'(model.truncated))
                    fail($sformatf("TRUNCATED reads %0d, expected %0d", values[1], model.truncated));
                if (values[2] !== 32'(model.unknown))
                    fail($sformatf("UNKNOWN reads %0d, expected %0d", values[2], model.unknown));
                if (values[3] !== 32'(model.malformed))
                    fail($sformatf("MALFORMED reads %0d, expected %0d", values[3], model.malformed));
            end
            if (channels_list.size() == 0)
                existing_channels(channels_list);
            foreach (channels_list[i]) begin
                addresses.delete();
                addresses.push_back(channel_register(channels_list[i], CH_DROPS));
                addresses.push_back(channel_register(channels_list[i], CH_LOST));
                addresses.push_back(channel_register(channels_list[i], CH_CELLS));
                addresses.push_back(channel_register(channels_list[i], CH_DEPTH));
                addresses.push_back(channel_register(channels_list[i], CH_STATE));
                read_registers(addresses, values);
                ch = model.channels[channels_list[i]];
                check_state(channels_list[i], values[4], "after draining");
                if (values[2] !== 32'd0)
                    fail($sformatf("channel %0d CELLS reads %0d after draining", channels_list[i], values[2]));
                if (values[3] !== 32'd0)
                    fail($sformatf("channel %0d DEPTH reads %0d after draining", channels_list[i], values[3]));
                if (check_counts) begin
                    check_count(channels_list[i], "DROPS", values[0], ch.drops_min, ch.drops_max);
                    lost = ch.exact_lost();
                    if (lost >= 0)
                        check_count(channels_list[i], "LOST", values[1], lost, lost);
                    else
                        check_count(channels_list[i], "LOST", values[1], ch.lost_min, ch.lost_max);
                end
            end
            check_missing_channels("after draining");
        endtask

        // The count is exact once every packet has been seen at the output or found missing.
        // A range is left only where the packet may have been discarded by a release reset,
        // or where its slot may or may not have been declared lost.
        function void check_count(int channel, string name, logic [31:0] value, int low, int high);
            if (low == high && value !== 32'(low))
                fail($sformatf("channel %0d %s reads %0d, expected %0d", channel, name, value, low));
            else if (low != high && (value < low || value > high))
                fail($sformatf("channel %0d %s reads %0d, expected %0d to %0d", channel, name, value, low, high));
            else if (low != high)
                note($sformatf("channel %0d %s reads %0d, within %0d to %0d", channel, name, value, low, high));
        endfunction

        // No slot is held once a channel has drained. The head is known unless the head of the
        // model passed a slot whose packet never left, or a timeout may be about to fire.
        function void check_state(int channel, logic [31:0] value, string what);
            channel_model ch = model.channels[channel];
            ch.update_time(vif.cycle);
            if (value[31:16] !== 16'h0)
                fail($sformatf("%s: channel %0d STATE %08x holds slots", what, channel, value));
            if (ch.head_valid && ch.head_doubt == 0 && !ch.timeout_possible(vif.cycle)
                    && value[15:0] !== 16'(ch.head))
                fail($sformatf("%s: channel %0d STATE head %0d, expected %0d", what, channel, value[15:0], ch.head));
        endfunction

        task set_rates(input int channels[$], int rate, int target);
            int addresses[$];
            logic [31:0] data[$];
            foreach (channels[i]) begin
                addresses.push_back(channel_register(channels[i], CH_TARGET));
                data.push_back(target);
                if (!is_ofdm(channels[i])) begin
                    addresses.push_back(channel_register(channels[i], CH_RATE));
                    data.push_back(rate);
                end
            end
            write_registers(addresses, data);
        endtask

        task set_channel_register(input int channels[$], int r, logic [31:0] value);
            int addresses[$];
            logic [31:0] data[$];
            foreach (channels[i]) begin
                addresses.push_back(channel_register(channels[i], r));
                data.push_back(value);
            end
            write_registers(addresses, data);
        endtask

        // TRAFFIC GENERATOR
        // Paced channels get a frame when due. The spare beats go to the excess channels, or to
        // frames of an unknown session when filler_length is set.
        int gen_due[CHANNEL_SPACE];
        int gen_period[CHANNEL_SPACE];
        int gen_length[CHANNEL_SPACE];
        int gen_skip[CHANNEL_SPACE];
        int gen_format[CHANNEL_SPACE];       // -1 picks a format at random
        int excess_first = -1;
        int excess_last = -1;
        int excess_next = 0;
        int excess_length = 1316;
        int filler_length = 0;
        int filler_count = 0;
        bit gen_mixed_formats = 1;

        function void clear_generator();
            foreach (gen_period[c]) begin
                gen_period[c] = 0;
                gen_skip[c] = -1;
                gen_format[c] = -1;
            end
            excess_first = -1;
            excess_last = -1;
            filler_length = 0;
        endfunction

        function frame_item workload_frame();
            int best = -1;
            int format;
            int seq;
            frame_item f;
            foreach (gen_due[c])
                if (gen_period[c] > 0 && gen_due[c] <= vif.cycle && (best < 0 || gen_due[c] < gen_due[best]))
                    best = c;
            format = gen_mixed_formats ? int'(step_random(generator_state) % 4) : FORMAT_IPV4;
            if (best >= 0) begin
                if (gen_format[best] >= 0)
                    format = gen_format[best];
                gen_due[best] += gen_period[best];
                if (next_seq[best] == gen_skip[best])
                    next_seq[best] = (next_seq[best] + 1) % 65536;
                seq = next_seq[best];
                next_seq[best] = (next_seq[best] + 1) % 65536;
                return data_frame(best, session_of[best], seq, gen_length[best], format);
            end
            if (filler_length > 0) begin
                filler_count++;
                return data_frame(FIRST_OFDM, 32'h0BAD_0000 + 32'(filler_count % 4096), filler_count % 65536,
                                  filler_length, FORMAT_IPV4);
            end
            if (excess_first < 0)
                return null;
            if (excess_next < excess_first || excess_next > excess_last)
                excess_next = excess_first;
            seq = next_seq[excess_next];
            f = data_frame(excess_next, session_of[excess_next], seq, excess_length, format);
            next_seq[excess_next] = (next_seq[excess_next] + 1) % 65536;
            excess_next++;
            return f;
        endfunction

        function void pace(int channel, int period, int length, int offset);
            gen_period[channel] = period;
            gen_length[channel] = length;
            gen_due[channel] = int'(vif.cycle) + offset;
        endfunction

        task read_channel_values(input int channels[$], int r, output logic [31:0] values[$]);
            int addresses[$];
            foreach (channels[i])
                addresses.push_back(channel_register(channels[i], r));
            read_registers(addresses, values);
        endtask

        // Raises RATE on SC-QAM channels that still hold packets and stops the rest.
        task drain_rates();
            int addresses[$];
            logic [31:0] data[$];
            for (int c = 0; c <= LAST_SCQ; c++) begin
                addresses.push_back(channel_register(c, CH_RATE));
                data.push_back(model.channels[c].pending.size() > 0 ? 32'd120000 : 32'd0);
                addresses.push_back(channel_register(c, CH_TARGET));
                data.push_back(0);
            end
            write_registers(addresses, data);
        endtask

        function int take_errors();
            errors += model.errors;
            model.errors = 0;
            return errors;
        endfunction

        function void all_channels(ref int channels[$]);
            existing_channels(channels);
        endfunction

        // WORKLOAD
        task run_workload();
            int channels[$];
            int paced[$];
            int addresses[$];
            logic [31:0] data[$];
            logic [31:0] baseline[$];
            logic [31:0] values[$];
            longint window_start;
            longint window_bytes;
            longint window_cycles;
            longint window_beats;
            real gbps;
            int first_errors;
            int first_excess = LAST_SCQ - 9;   // ten excess channels
            watchdog_cycles = 160000;
            bring_up();
            all_channels(channels);
            open_channels(channels);

            // Quotas add up to 246 cells. The SC-QAM channels between the in-rate and the excess
            // ones carry no data and claim nothing, so the excess channels share 138 cells.
            foreach (channels[i]) begin
                int c = channels[i];
                if (c < 8) begin
                    addresses.push_back(channel_register(c, CH_QUOTA));
                    data.push_back(18);
                    addresses.push_back(channel_register(c, CH_TARGET));
                    data.push_back(3);
                    addresses.push_back(channel_register(c, CH_RATE));
                    data.push_back(16384);
                    paced.push_back(c);
                    model.channels[c].inrate = 1;
                end else if (c < first_excess) begin
                    addresses.push_back(channel_register(c, CH_QUOTA));
                    data.push_back(0);
                    addresses.push_back(channel_register(c, CH_RATE));
                    data.push_back(16384);
                end else if (!is_ofdm(c)) begin
                    addresses.push_back(channel_register(c, CH_QUOTA));
                    data.push_back(1);
                    addresses.push_back(channel_register(c, CH_RATE));
                    data.push_back(8192);
                    addresses.push_back(channel_register(c, CH_TIMEOUT));
                    data.push_back(2);
                end else begin
                    addresses.push_back(channel_register(c, CH_QUOTA));
                    data.push_back(46);
                    model.channels[c].inrate = 1;
                end
            end
            write_registers(addresses, data);

            // Line-rate traffic
            // Every frame but the MPT ones fills its last beat. An MPT frame is 188n bytes of
            // payload behind a 42, 46, 62 or 66 byte header, so it always leaves 2 or 6 bytes of
            // its last beat empty. The formats below leave 2, and MPT frames are kept few.
            // RATE 16384 makes one TS slot every 4,096 core cycles, so a 2-TS packet every 8,192
            // cycles holds an in-rate channel near its TARGET of 3.
            clear_generator();
            for (int c = 0; c < 8; c++) begin
                pace(c, 8192, 376, 64 + c * 1024);
                gen_format[c] = c % 2 == 0 ? FORMAT_IPV4_VLAN : FORMAT_IPV6;
            end
            for (int c = first_excess; c <= LAST_SCQ; c++) begin
                pace(c, 20480, 1316, 1000 + (c - first_excess) * 2048);
                gen_format[c] = c % 2 == 0 ? FORMAT_IPV4 : FORMAT_IPV6_VLAN;
            end
            pace(30, 1000, 1470, 64);
            gen_format[30] = FORMAT_IPV4;
            pace(31, 1000, 1466, 564);
            gen_format[31] = FORMAT_IPV4_VLAN;
            filler_length = 1470;
            scq_gap_check = 1;
            first_errors = take_errors();
            ingress_mode = 1;
            tready_low_cycles = 0;
            wait_cycles(12000);
            underflow_watch = 1;
            read_channel_values(paced, CH_UNDERFLOWS, baseline);

            // FIGURE ingress_gbps counts the L2 bytes of every frame accepted at the port in the
            // window, from destination address to the end of the IP packet, whatever becomes of
            // the frame afterwards. No configuration frame is sent in the window.
            window_start = vif.cycle;
            window_bytes = accepted_bytes;
            window_beats = accepted_beats;
            wait_cycles(24000);
            window_cycles = vif.cycle - window_start;
            window_bytes = accepted_bytes - window_bytes;
            window_beats = accepted_beats - window_beats;
            read_channel_values(paced, CH_UNDERFLOWS, values);
            foreach (paced[i])
                if (values[i] !== baseline[i])
                    fail($sformatf("channel %0d UNDERFLOWS went from %0d to %0d under load", paced[i], baseline[i], values[i]));
            foreach (paced[i])
                if (!model.channels[paced[i]].started)
                    fail($sformatf("paced channel %0d never started", paced[i]));
            underflow_watch = 0;
            ingress_mode = 0;
            clear_generator();
            gbps = 8.0 * real'(window_bytes) / (real'(window_cycles) * period_ns);
            $display("FIGURE ingress_gbps %0.3f", gbps);
            if (gbps < 7.86)
                fail($sformatf("accepted ingress rate %0.3f Gb/s below 7.86", gbps));
            if (tready_low_cycles != 0)
                fail($sformatf("s_axis_tready low for %0d cycles under load", tready_low_cycles));
            note($sformatf("window %0d cycles, %0d beats, %0d bytes, largest gap inside a TS %0d scq_clk cycles",
                           window_cycles, window_beats, window_bytes, scq_max_gap));

            // Drain and count
            scq_gap_check = 0;
            wait_ingress_idle();
            drain_rates();
            drain(60000);
            settle_and_check(2000, 1, channels);
            read_channel_values(paced, CH_DROPS, values);
            foreach (paced[i])
                if (values[i] !== 0)
                    fail($sformatf("paced channel %0d dropped %0d packets", paced[i], values[i]));
            paced.delete();
            paced.push_back(30);
            paced.push_back(31);
            read_channel_values(paced, CH_DROPS, values);
            foreach (paced[i])
                if (values[i] !== 0)
                    fail($sformatf("OFDM channel %0d dropped %0d packets", paced[i], values[i]));
            for (int c = first_excess; c <= LAST_SCQ; c++)
                note($sformatf("excess channel %0d: %0d packets sent, drops %0d", c, model.channels[c].sent_packets,
                               model.channels[c].drops_min));
            result("DR-02", take_errors() == first_errors);
            result("DR-04", take_errors() == first_errors);
            $display("FIGURE cycles %0d", vif.cycle);
        endtask

        // REORDER
        task wait_timeout();
            wait_ingress_idle();
            wait_cycles(1500);
        endtask

        task send_sequence(int channel, input int seqs[$], int length = -1);
            foreach (seqs[i])
                send_packet(channel, seqs[i], length);
        endtask

        task expect_channel_counts(int channel, int drops, int lost, string what);
            logic [31:0] values[$];
            int addresses[$];
            addresses.push_back(channel_register(channel, CH_DROPS));
            addresses.push_back(channel_register(channel, CH_LOST));
            addresses.push_back(channel_register(channel, CH_CELLS));
            addresses.push_back(channel_register(channel, CH_STATE));
            read_registers(addresses, values);
            check_state(channel, values[3], what);
            if (drops >= 0 && values[0] !== 32'(drops))
                fail($sformatf("%s: channel %0d DROPS %0d, expected %0d", what, channel, values[0], drops));
            if (lost >= 0 && values[1] !== 32'(lost))
                fail($sformatf("%s: channel %0d LOST %0d, expected %0d", what, channel, values[1], lost));
            if (values[2] !== 0)
                fail($sformatf("%s: channel %0d CELLS %0d, expected 0", what, channel, values[2]));
        endtask

        task run_reorder();
            int channels[$] = '{2, 5, 30, 31};
            int seqs[$];
            int mark;
            int head;
            watchdog_cycles = 120000;
            bring_up();
            open_channels(channels);
            set_rates(channels, 262144, 0);
            set_channel_register(channels, CH_TIMEOUT, 2);

            // Loss burst of 20 on an OFDM channel
            mark = take_errors();
            for (int s = 0; s < 10; s++)
                send_packet(30, s);
            for (int s = 30; s < 36; s++)
                send_packet(30, s);
            wait_timeout();
            drain(4000);
            expect_channel_counts(30, 0, 20, "loss burst");

            // Duplicate, late and far-ahead packets
            seqs = '{38, 38, 36, 37, 20, 39, 60};
            send_sequence(30, seqs);
            wait_timeout();
            drain(4000);
            expect_channel_counts(30, 2, 40, "duplicate, late and far ahead");

            // Sender restart at 0
            seqs = '{0, 1, 2, 3, 4, 5, 6};
            send_sequence(30, seqs);
            wait_timeout();
            drain(4000);

            // Far jumps and wrap-around through 65535
            seqs = '{30000};
            send_sequence(30, seqs);
            wait_timeout();
            seqs = '{60000};
            send_sequence(30, seqs);
            wait_timeout();
            seqs = '{65528};
            send_sequence(30, seqs);
            wait_timeout();
            seqs = '{65529, 65531, 65530, 65532, 65533, 65535, 65534, 0, 2, 1, 3, 4, 5};
            send_sequence(30, seqs);
            wait_timeout();

            // Timeout, then the late packet of the lost slot
            seqs = '{7, 8};
            send_sequence(30, seqs);
            wait_timeout();
            seqs = '{6, 9};
            send_sequence(30, seqs);
            wait_timeout();
            drain(4000);
            result("DR-03", take_errors() == mark);

            // SC-QAM loss burst of 16
            mark = take_errors();
            for (int s = 0; s < 4; s++)
                send_packet(5, s);
            for (int s = 20; s < 24; s++)
                send_packet(5, s);
            wait_timeout();
            drain(6000);
            expect_channel_counts(5, 0, 16, "SC-QAM loss burst");
            result("DR-03-scq", take_errors() == mark);

            // Held packet passed by a window jump, repeated
            mark = take_errors();
            head = 98;
            for (int round = 0; round < 6; round++) begin
                seqs = '{head, head + 1, head + 5, head + 22};
                send_sequence(2, seqs);
                wait_timeout();
                head = head + 23;
            end
            drain(8000);
            expect_channel_counts(2, 0, 6 * 19, "held packet passed by a jump");
            result("review-1", take_errors() == mark);

            // Head 0 missing with 1..15 held, then 0 and 31 eight cycles apart
            mark = take_errors();
            seqs = '{65534, 65535};
            send_sequence(31, seqs);
            wait_ingress_idle();
            wait_cycles(600);
            for (int s = 1; s < 16; s++)
                send_packet(31, s, 64);
            send_packet(31, 0, 22);
            send_packet(31, 31, 6);
            wait_timeout();
            drain(4000);
            if (model.channels[31].sent_packets != 2 + 17)
                fail($sformatf("channel 31 sent %0d packets, expected 19", model.channels[31].sent_packets));
            expect_channel_counts(31, 0, 15, "window refill");
            result("review-2", take_errors() == mark);

            drain(4000);
            settle_and_check(1000, 1, channels);
        endtask

        // CONFIGURATION
        // A session whose first-way index is index0 and whose second-way index is in the list.
        function logic [31:0] session_with_hashes(logic [6:0] index0, logic [6:0] index1[$], int start);
            logic [31:0] candidate;
            for (int upper = start; upper < start + 400000; upper++) begin
                candidate = {upper[24:0], 7'd0};
                candidate[6:0] = index0 ^ hash_way0(candidate);
                if (candidate == 0 || candidate == CONFIG_SESSION || model.lookup(candidate) >= 0)
                    continue;
                if (index1.size() == 0)
                    return candidate;
                foreach (index1[i])
                    if (hash_way1(candidate) == index1[i])
                        return candidate;
            end
            fail("no session found with the requested hashes");
            return 32'h0;
        endfunction

        // The inserted session finds way 0 taken and way 1 free, and the data frames hit a valid
        // way-0 entry. Each round offers its frame one cycle later, so that in some round the
        // header reads way 0 in the cycle right after the insert has read way 1.
        task way1_inserts_under_headers();
            int traffic = 31;
            int target = 12;
            logic [31:0] mover;
            logic [63:0] commands[$];
            logic [6:0] none[$];
            int expected;
            longint deadline;
            if (!model.way0[hash_way0(session_of[traffic])].valid)
                fail("the traffic session reads an empty way-0 entry");
            mover = 0;
            for (int start = 40000; start < 400000 && mover == 0; start += 7919) begin
                mover = session_with_hashes(hash_way0(session_of[traffic]), none, start);
                if (model.insert_result(mover) != 1)
                    mover = 0;
            end
            if (mover == 0)
                fail("no session found for way-1 inserts");
            for (int round = 0; round < 24; round++) begin
                commands.delete();
                commands.push_back(command(8'h03, 8'h00, target, mover));
                commands.push_back(command(8'h02, take_tag(), REG_INSERT, 0));
                expected = model.insert(mover, target);
                reply_values.delete();
                reply_tags.delete();
                send(config_frame(commands));
                wait_ingress_idle();
                wait_cycles(round);
                send_next(traffic, 64);
                deadline = vif.cycle + 3000;
                while (reply_values.size() < 1 && vif.cycle < deadline)
                    tick();
                if (reply_values.size() < 1)
                    fail("no reply to a way-1 insert");
                else if (reply_values[0][17:16] !== 2'(expected) || reply_values[0][15:0] !== 16'(model.failed_inserts))
                    fail($sformatf("round %0d: INSERT reads %08x after a way-1 insert, expected result %0d with %0d failed",
                                   round, reply_values[0], expected, model.failed_inserts));
                delete_session(mover);
            end
            drain(6000);
        endtask

        // Sessions in the table as the model holds them, with their channels.
        function void installed_sessions(ref logic [31:0] sessions[$], ref int channels[$]);
            sessions.delete();
            channels.delete();
            foreach (model.way0[i])
                if (model.way0[i].valid) begin
                    sessions.push_back(model.way0[i].session);
                    channels.push_back(model.way0[i].channel);
                end
            foreach (model.way1[i])
                if (model.way1[i].valid) begin
                    sessions.push_back(model.way1[i].session);
                    channels.push_back(model.way1[i].channel);
                end
        endfunction

        // Registers of a channel number that does not exist are unused addresses, so they read 0
        // and ignore writes.
        task write_missing_channels();
            int addresses[$];
            logic [31:0] data[$];
            for (int c = LAST_SCQ + 1; c < FIRST_OFDM; c++)
                for (int r = CH_QUOTA; r <= CH_RATE; r++) begin
                    addresses.push_back(channel_register(c, r));
                    data.push_back(32'hFFFF_FFFF);
                end
            if (addresses.size() > 0)
                write_registers(addresses, data);
        endtask

        task check_missing_channels(string what);
            int addresses[$];
            logic [31:0] values[$];
            for (int c = LAST_SCQ + 1; c < FIRST_OFDM; c++)
                for (int r = 0; r < 16; r++)
                    addresses.push_back(channel_register(c, r));
            if (addresses.size() == 0)
                return;
            read_registers(addresses, values);
            foreach (values[i])
                if (values[i] !== 32'h0)
                    fail($sformatf("%s: register %04x of a missing channel reads %08x, expected 0", what, addresses[i], values[i]));
        endtask

        task run_config();
            int channels[$];
            int addresses[$];
            logic [31:0] data[$];
            logic [31:0] values[$];
            logic [31:0] sessions[$];
            logic [31:0] shared;
            logic [31:0] full;
            logic [6:0] none[$];
            logic [6:0] taken[$];
            logic [31:0] refused_before;
            logic [7:0] tags[$];
            longint received;
            int mark;
            int one[$];
            int existing[$];
            int session_channels[$];
            logic [31:0] probe_sessions[$];
            int probe_channels[$];
            watchdog_cycles = 180000;
            bring_up();

            // Reset values and unused addresses
            mark = take_errors();
            addresses = '{REG_ID, REG_FREE, REG_RESYNC, REG_INSERT, REG_REFUSED, REG_UNKNOWN, REG_MALFORMED,
                          REG_TRUNCATED, 16'h0008, 16'h0FFF, 16'h100A, 16'h100F, 16'h1200, 16'hFFFF};
            read_registers(addresses, values);
            data = '{32'h4453_5258, 384, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
            foreach (addresses[i])
                if (values[i] !== data[i])
                    fail($sformatf("register %04x reads %08x after reset, expected %08x", addresses[i], values[i], data[i]));
            all_channels(channels);
            foreach (channels[k]) begin
                int c = channels[k];
                if (k % 3 != 0 && !is_ofdm(c))
                    continue;
                addresses.delete();
                for (int r = 0; r < 10; r++)
                    addresses.push_back(channel_register(c, r));
                read_registers(addresses, values);
                data = '{10, 64, is_ofdm(c) ? 64 : 2, 0, 0, 0, 0, 0, 0, 0};
                foreach (addresses[i])
                    if (values[i] !== data[i])
                        fail($sformatf("channel %0d register %0d reads %08x after reset, expected %08x", c, i, values[i], data[i]));
            end
            one = '{31};
            read_channel_values(one, CH_QUOTA, values);

            // Field widths and read-only registers
            addresses = '{channel_register(4, CH_QUOTA), channel_register(4, CH_TIMEOUT), channel_register(4, CH_TARGET),
                          channel_register(4, CH_RATE), channel_register(30, CH_TARGET), channel_register(30, CH_RATE),
                          REG_RESYNC, REG_ID, REG_FREE, channel_register(4, CH_DROPS), channel_register(4, CH_CELLS)};
            data = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                     32'hFFFF_FFFF, 32'h0, 32'h0, 32'h55, 32'h55};
            write_registers(addresses, data);
            read_registers(addresses, values);
            data = '{32'h1FF, 32'hFFF, 32'h3F, 32'hFF_FFFF, 32'hFFF, 32'h0, 32'hF, 32'h4453_5258, 384, 0, 0};
            foreach (addresses[i])
                if (values[i] !== data[i])
                    fail($sformatf("register %04x reads %08x after writing ones, expected %08x", addresses[i], values[i], data[i]));
            addresses = '{channel_register(4, CH_QUOTA), channel_register(4, CH_TIMEOUT), channel_register(4, CH_TARGET),
                          channel_register(4, CH_RATE), channel_register(30, CH_TARGET), REG_RESYNC};
            data = '{10, 64, 2, 0, 64, 4};
            write_registers(addresses, data);
            result("registers", take_errors() == mark);

            // 32 sessions, three of them on one first-way index
            // The sessions are dealt out over the channels in turn.
            mark = take_errors();
            all_channels(existing);
            channels.delete();
            shared = session_with_hashes(7'h2A, none, 1000);
            sessions.push_back(shared);
            channels.push_back(existing[0]);
            taken.push_back(hash_way1(shared));
            for (int k = 1; k < 3; k++) begin
                sessions.push_back(session_with_hashes(7'h2A, none, 3000 + 5000 * k));
                channels.push_back(existing[k]);
            end
            for (int k = 3; k < 32; k++) begin
                sessions.push_back(fresh_session(k + 500, sessions));
                channels.push_back(existing[k % existing.size()]);
            end
            foreach (sessions[i])
                if (i < 3)
                    note($sformatf("session %08x h0 %02x h1 %02x", sessions[i], hash_way0(sessions[i]), hash_way1(sessions[i])));
            insert_sessions(sessions, channels);
            for (int k = 0; k < 3; k++)
                if (model.lookup(sessions[k]) != k)
                    fail($sformatf("model could not place the shared-index session %0d", k));

            // Both ways full
            taken.delete();
            taken.push_back(hash_way1(sessions[1]));
            taken.push_back(hash_way1(sessions[2]));
            full = session_with_hashes(7'h2A, taken, 20000);
            sessions.delete();
            channels.delete();
            sessions.push_back(full);
            channels.push_back(12);
            insert_sessions(sessions, channels);
            if (model.failed_inserts != 1)
                fail("the both-ways-full insert was not predicted to fail");

            // Move a session, delete the one it displaced and insert again
            shared = session_of[10];
            sessions.delete();
            channels.delete();
            sessions.push_back(session_of[9]);
            channels.push_back(10);
            insert_sessions(sessions, channels);
            delete_session(shared);
            sessions.delete();
            channels.delete();
            sessions.push_back(fresh_session(901, sessions));
            channels.push_back(9);
            insert_sessions(sessions, channels);

            // Traffic on all 32 sessions
            // Sessions of one channel share its sequence numbers.
            all_channels(channels);
            set_rates(channels, 21000, 0);
            foreach (channels[i])
                next_seq[channels[i]] = 100;
            installed_sessions(sessions, session_channels);
            if (sessions.size() != 32)
                fail($sformatf("%0d sessions in the table, expected 32", sessions.size()));
            for (int round = 0; round < 3; round++) begin
                foreach (sessions[i]) begin
                    int c = session_channels[i];
                    send(data_frame(c, sessions[i], next_seq[c], is_ofdm(c) ? 300 + 100 * round : 188 * (1 + round % 2),
                                    round % 4));
                    next_seq[c] = (next_seq[c] + 1) % 65536;
                end
                drain(30000);
            end
            foreach (channels[i]) begin
                int expected_packets = 0;
                foreach (session_channels[j])
                    if (session_channels[j] == channels[i])
                        expected_packets += 3;
                if (model.channels[channels[i]].sent_packets != expected_packets)
                    fail($sformatf("channel %0d sent %0d of %0d packets", channels[i],
                                   model.channels[channels[i]].sent_packets, expected_packets));
            end
            result("DR-05", take_errors() == mark);

            // Channel count
            // Inserts on the last SC-QAM channel and on every number below the first OFDM channel
            // must give the results that the bench's own channel count predicts, so a design
            // built with another count fails here. Each insert is followed by a read of INSERT.
            mark = take_errors();
            for (int c = LAST_SCQ; c < FIRST_OFDM; c++) begin
                probe_sessions.push_back(fresh_session(960 + c, probe_sessions));
                probe_channels.push_back(c);
            end
            insert_sessions(probe_sessions, probe_channels);
            if (model.failed_inserts != 1 + FIRST_OFDM - 1 - LAST_SCQ)
                fail("the inserts on missing channels were not predicted to fail");

            // A refused move leaves the session on its channel
            sessions = '{probe_sessions[0]};
            one = '{LAST_SCQ + 1};
            insert_sessions(sessions, one);

            // One frame on each probe session, counted in UNKNOWN where the insert was refused
            foreach (probe_sessions[i]) begin
                int c = model.lookup(probe_sessions[i]);
                if (c >= 0) begin
                    send(data_frame(c, probe_sessions[i], next_seq[c], is_ofdm(c) ? 200 : 188));
                    next_seq[c] = (next_seq[c] + 1) % 65536;
                end else begin
                    send(data_frame(LAST_SCQ, probe_sessions[i], 7, 188));
                end
            end
            drain(30000);
            expect_register(REG_UNKNOWN, 32'(model.unknown), "frames of sessions on missing channels");
            write_missing_channels();
            check_missing_channels("channel count");
            result("channel-count", take_errors() == mark);

            // Way-1 inserts next to header reads
            mark = take_errors();
            way1_inserts_under_headers();
            result("way1-insert", take_errors() == mark);

            // Writes to a live channel
            mark = take_errors();
            set_rates(channels, 0, 0);
            for (int k = 0; k < 40; k++) begin
                send_next(3, 188 * (1 + k % 2));
                if (k % 8 == 4) begin
                    addresses = '{channel_register(3, CH_QUOTA), channel_register(3, CH_RATE),
                                  channel_register(3, CH_TARGET), channel_register(3, CH_TIMEOUT)};
                    data = '{k % 16 == 4 ? 20 : 12, 40000 + 1000 * k, k % 16 == 4 ? 1 : 0, 3 + k % 5};
                    write_registers(addresses, data);
                end
            end

            // With fewer channels more of the shared pool is free, so more of the burst is
            // admitted, and at the last RATE it takes longer than 30,000 cycles to leave.
            drain(70000);
            result("live-writes", take_errors() == mark);

            // Replies owed while rsp_tready stays low
            mark = take_errors();
            read_register(REG_REFUSED, refused_before);
            rsp_ready_mode = 2;
            wait_cycles(4);
            received = replies_received;
            reply_values.delete();
            reply_tags.delete();
            for (int k = 0; k < 12; k++) begin
                logic [63:0] commands[$];
                tags.push_back(take_tag());
                commands.push_back(command(8'h02, tags[k], channel_register(k, CH_QUOTA), 0));
                send(config_frame(commands));
            end
            wait_ingress_idle();
            wait_cycles(600);
            if (replies_received != received)
                fail("reply words left while rsp_tready was low");
            if (vif.rsp_tvalid !== 1'b1)
                fail("rsp_tvalid low with replies owed");
            rsp_ready_mode = 0;
            wait_cycles(600);
            if (reply_tags.size() != 8)
                fail($sformatf("%0d replies after rsp_tready rose, expected 8", reply_tags.size()));
            foreach (reply_tags[i])
                if (i < 8 && reply_tags[i] !== tags[i])
                    fail($sformatf("reply %0d carries tag %02x, expected %02x", i, reply_tags[i], tags[i]));
            expected_tags.delete();
            expected_addresses.delete();
            expect_register(REG_REFUSED, refused_before + 4, "refused reads");
            result("review-6", take_errors() == mark);

            all_channels(channels);
            drain_rates();
            settle_and_check(1000, 1, channels);
        endtask

        // BACK-PRESSURE
        task run_backpressure();
            int channels[$] = '{0, 1, 2, 3, 4, 5, 30, 31};
            int channel;
            int mark;
            logic [31:0] values[$];
            watchdog_cycles = 150000;
            bring_up();
            open_channels(channels);
            set_rates(channels, 262144, 0);

            // The busy channels take every cell that the others' default quotas leave, so the
            // quotas add up to the whole buffer and nothing is shared.
            set_channel_register(channels, CH_QUOTA, (TOTAL_CELLS - 10 * (NUM_CHANNELS - channels.size())) / channels.size());
            set_channel_register(channels, CH_TIMEOUT, 4);
            mark = take_errors();
            scq_ready_mode = 1;
            ofdm_ready_mode = 1;
            rsp_ready_mode = 1;
            for (int k = 0; k < 240; k++) begin
                channel = channels[next_random() % 8];
                send_next(channel, is_ofdm(channel) ? random_range(1, 1472) : 188 * random_range(1, 3), int'(next_random() % 4));
                if (k % 40 == 39) begin
                    read_channel_values(channels, CH_DEPTH, values);
                    wait_ingress_idle();
                    wait_cycles(500);
                end
                if (k == 120) begin
                    scq_ready_mode = 2;
                    ofdm_ready_mode = 2;
                end
                if (k == 160) begin
                    scq_ready_mode = 1;
                    ofdm_ready_mode = 1;
                end
            end
            wait_ingress_idle();
            scq_ready_mode = 2;
            ofdm_ready_mode = 2;
            wait_cycles(3000);
            scq_ready_mode = 1;
            ofdm_ready_mode = 1;
            drain(60000);
            rsp_ready_mode = 0;
            settle_and_check(2000, 1, channels);
            result("backpressure", take_errors() == mark);
        endtask

        // BUFFER OVERLOAD
        task run_overload();
            int channels[$];
            int paced[$] = '{0, 1, 2, 3, 31};
            int addresses[$];
            logic [31:0] data[$];
            logic [31:0] baseline[$];
            logic [31:0] values[$];
            int mark;
            int dropping;
            watchdog_cycles = 150000;
            bring_up();
            all_channels(channels);
            open_channels(channels);

            // The in-rate SC-QAM channels start (TARGET 9) on a 2-TS packet and the first 7-TS
            // one, which leaves about two TS queued as a margin between arrivals. Their quotas of
            // 33 cells cover that margin and the next packet. The overloaded channels get RATE
            // values spread apart, because with one RATE their slots fell due in the same visit,
            // and the burst of their TS kept an in-rate channel's slot waiting past its next one.
            for (int c = 0; c <= LAST_SCQ; c++) begin
                addresses.push_back(channel_register(c, CH_RATE));
                data.push_back(c < 4 ? 65536 : 6000 + 400 * c);
                addresses.push_back(channel_register(c, CH_TARGET));
                data.push_back(c < 4 ? 9 : 2);
                addresses.push_back(channel_register(c, CH_TIMEOUT));
                data.push_back(4);
                if (c < 4) begin
                    addresses.push_back(channel_register(c, CH_QUOTA));
                    data.push_back(33);
                end
            end
            addresses.push_back(channel_register(30, CH_TIMEOUT));
            data.push_back(8);
            write_registers(addresses, data);
            foreach (paced[i])
                model.channels[paced[i]].inrate = 1;
            mark = take_errors();

            // 7-TS packets on every SC-QAM channel, and a lost packet on channel 30
            // RATE 65536 makes one TS slot every 1,024 core cycles, so a 7-TS packet every
            // 7,168 cycles keeps an in-rate channel at its rate.
            clear_generator();
            for (int c = 0; c < 4; c++) begin
                send_next(c, 376);
                pace(c, 7168, 1316, 200 + 1700 * c);
            end
            pace(31, 600, 512, 300);
            pace(30, 1000, 1470, 100);
            gen_skip[30] = 1;
            excess_first = 4;
            excess_last = LAST_SCQ;
            excess_length = 1316;
            ingress_mode = 1;
            wait_cycles(10000);
            underflow_watch = 1;
            read_channel_values(paced, CH_UNDERFLOWS, baseline);
            wait_cycles(16000);
            read_channel_values(paced, CH_UNDERFLOWS, values);
            foreach (paced[i])
                if (paced[i] < FIRST_OFDM && values[i] !== baseline[i])
                    fail($sformatf("channel %0d UNDERFLOWS went from %0d to %0d in overload", paced[i], baseline[i], values[i]));
            underflow_watch = 0;
            ingress_mode = 0;
            clear_generator();
            if (tready_low_cycles != 0)
                fail($sformatf("s_axis_tready low for %0d cycles in overload", tready_low_cycles));

            wait_ingress_idle();
            drain_rates();
            drain(80000);
            settle_and_check(3000, 1, channels);
            read_channel_values(paced, CH_DROPS, values);
            foreach (paced[i])
                if (values[i] !== 0)
                    fail($sformatf("in-rate channel %0d dropped %0d packets in overload", paced[i], values[i]));
            channels.delete();
            for (int c = 4; c <= LAST_SCQ; c++)
                channels.push_back(c);
            read_channel_values(channels, CH_DROPS, values);
            dropping = 0;
            foreach (channels[i])
                if (values[i] > 0 && values[i] == model.channels[channels[i]].drops_min
                        && values[i] == model.channels[channels[i]].drops_max)
                    dropping++;
            note($sformatf("%0d of %0d overloaded channels dropped packets and counted exactly those that never left",
                           dropping, channels.size()));
            if (4 * dropping < 3 * channels.size())
                fail("overload did not force counted drops on three quarters of the overloaded channels");
            result("DR-01", take_errors() == mark);
        endtask

        // CORE RESET
        task start_mixed_traffic(int scq_period, int ofdm_period);
            clear_generator();
            for (int c = 0; c < 6; c++)
                pace(c, scq_period * (1 + c % 2) + 400 * (c % 2), 188 * (1 + c % 2), 37 * c);
            pace(30, ofdm_period, 300, 0);
            pace(31, ofdm_period, 1000, ofdm_period / 2);
            gen_mixed_formats = 1;
            ingress_mode = 1;
        endtask

        task setup_mixed();
            int channels[$] = '{0, 1, 2, 3, 4, 5, 30, 31};
            open_channels(channels);
            set_rates(channels, 70000, 0);
            set_channel_register(channels, CH_TIMEOUT, 4);
        endtask

        task check_reset_values();
            int addresses[$] = '{REG_RESYNC, REG_INSERT, REG_UNKNOWN, channel_register(0, CH_QUOTA),
                                 channel_register(0, CH_RATE), channel_register(0, CH_DROPS), channel_register(30, CH_TARGET),
                                 channel_register(0, CH_STATE)};
            logic [31:0] expected[$] = '{4, 0, 0, 10, 0, 0, 64, 0};
            logic [31:0] values[$];
            read_registers(addresses, values);
            foreach (addresses[i])
                if (values[i] !== expected[i])
                    fail($sformatf("register %04x reads %08x after core reset, expected %08x", addresses[i], values[i], expected[i]));
        endtask

        task core_reset_in_traffic(real offset_ns, real low_ns, bit aligned);
            int channels[$] = '{0, 1, 2, 3, 4, 5, 30, 31};
            wait_cycles(2500 + random_range(0, 300));
            #(offset_ns);
            ingress_mode = 0;
            clear_generator();
            frame_queue.delete();
            core_reset(low_ns);
            if (!aligned)
                vif.rst_core_n = 1'b1;
            bring_up(1, 1);
            check_reset_values();
            setup_mixed();
            start_mixed_traffic(1500, 700);
        endtask

        // A reply held by rsp_tready low must not outlive a core reset, at the port or after it.
        task reset_with_reply_waiting();
            logic [63:0] commands[$];
            longint deadline;
            rsp_ready_mode = 2;
            wait_cycles(4);
            commands.push_back(command(8'h02, take_tag(), REG_ID, 0));
            send(config_frame(commands));
            wait_ingress_idle();
            deadline = vif.cycle + 2000;
            while (vif.rsp_tvalid !== 1'b1 && vif.cycle < deadline)
                tick();
            if (vif.rsp_tvalid !== 1'b1)
                fail("no reply word offered while rsp_tready was low");
            wait_cycles(12);
            core_reset(12 * period_ns);
            if (vif.rsp_tvalid !== 1'b0)
                fail("rsp_tvalid high at the end of a core reset taken with a reply waiting");
            rsp_ready_mode = 0;
            bring_up(1, 1);
            wait_cycles(50);
            if (expected_tags.size() != 0)
                fail("replies out of step after a core reset taken with a reply waiting");
            check_reset_values();
        endtask

        task run_reset_core();
            int channels[$] = '{0, 1, 2, 3, 4, 5, 30, 31};
            int mark;
            watchdog_cycles = 120000;
            bring_up();

            // Reply waiting at the reset
            mark = take_errors();
            reset_with_reply_waiting();
            result("reset-reply", take_errors() == mark);

            setup_mixed();
            mark = take_errors();
            start_mixed_traffic(1500, 700);
            core_reset_in_traffic(2.3, 20 * period_ns, 1);
            core_reset_in_traffic(period_ns * 0.7, period_ns, 0);
            core_reset_in_traffic(0.4, 0.6 * period_ns, 0);
            wait_cycles(3000);
            ingress_mode = 0;
            clear_generator();
            wait_ingress_idle();
            drain(20000);
            settle_and_check(1000, 1, channels);
            result("DR-08", take_errors() == mark);
        endtask

        // RELEASE RESETS
        // The window marks packets of the domain that a reset may discard.
        task release_reset_pulse(bit ofdm, real assert_delay, real low_ns, string what);
            int channels[$] = '{0, 1, 2, 3, 4, 5};
            longint transfers;
            int reads[$];
            logic [31:0] values[$];
            #(assert_delay);
            if (ofdm) begin
                vif.rst_d2_n = 1'b0;
                d2_window = 1;
            end else begin
                vif.rst_d4_n = 1'b0;
                d4_window = 1;
            end
            model.release_reset(ofdm);
            #(low_ns);
            if (ofdm)
                vif.rst_d2_n = 1'b1;
            else
                vif.rst_d4_n = 1'b1;
            transfers = ofdm ? ofdm_transfers : scq_transfers;
            wait_cycles(400);
            d2_window = 0;
            d4_window = 0;
            if (!ofdm) begin
                read_channel_values(channels, CH_RATE, values);
                if (values[0] !== 32'd70000)
                    note($sformatf("after %s RATE of channel 0 reads %0d", what, values[0]));
                set_rates(channels, 70000, 0);
            end
            wait_cycles(1500);
            if ((ofdm ? ofdm_transfers : scq_transfers) == transfers)
                fail($sformatf("no %s words after %s", ofdm ? "OFDM" : "SC-QAM", what));
        endtask

        task wait_domain_edge(bit ofdm);
            if (ofdm)
                @(posedge vif.ofdm_clk);
            else
                @(posedge vif.scq_clk);
        endtask

        task wait_mid_packet(bit ofdm);
            longint deadline = vif.cycle + 5000;
            if (ofdm)
                while (!(ofdm_open && ofdm_bytes.size() > 16) && vif.cycle < deadline)
                    @(posedge vif.ofdm_clk);
            else
                while (!(scq_words > 6 && scq_words < 16) && vif.cycle < deadline)
                    @(posedge vif.scq_clk);
            if (vif.cycle >= deadline)
                fail("no packet in flight to reset");
        endtask

        task run_reset_release(bit ofdm);
            int channels[$] = '{0, 1, 2, 3, 4, 5, 30, 31};
            int mark;
            int case5;
            real domain_ns = ofdm ? 2.0 * period_ns : 4.0 * period_ns;
            watchdog_cycles = 120000;
            bring_up();
            setup_mixed();
            mark = take_errors();
            start_mixed_traffic(1000, 500);
            wait_cycles(3000);

            // Long reset in mid-packet, one domain cycle, one core cycle
            wait_mid_packet(ofdm);
            release_reset_pulse(ofdm, 1.3, 1000.0, "a long reset");
            wait_mid_packet(ofdm);
            wait_domain_edge(ofdm);
            release_reset_pulse(ofdm, 0.5, domain_ns, "a one-cycle reset");
            wait_mid_packet(ofdm);
            release_reset_pulse(ofdm, 1.9, period_ns, "a one-core-cycle reset");
            result(ofdm ? "DR-07-d2" : "DR-07-d4", take_errors() == mark);

            // Asserted just before a core edge at each phase of the domain clock
            case5 = take_errors();
            for (int phase = 0; phase < 4; phase++) begin
                wait_mid_packet(ofdm);
                wait_domain_edge(ofdm);
                repeat (phase) @(posedge vif.clk_core);
                release_reset_pulse(ofdm, period_ns - 0.2, phase == 3 ? 200.0 : period_ns * (1 + phase), "a reset before a core edge");
            end
            ingress_mode = 0;
            clear_generator();
            wait_ingress_idle();
            drain(20000);
            settle_and_check(1500, 1, channels);
            result("review-5", take_errors() == case5);

            // Queued OFDM packets purged by the release reset
            if (ofdm) begin
                case5 = take_errors();
                purge_queued_ofdm();
                result("purge", take_errors() == case5);
            end
        endtask

        // The packets wait behind a stalled port, so the release reset finds the first of them
        // partly fetched and purges the rest of its cells. Filling the buffer to 380 cells
        // afterwards needs every purged cell back on the free list once.
        task purge_queued_ofdm();
            int ofdm_channels[$] = '{30, 31};
            int addresses[$] = '{REG_FREE, channel_register(30, CH_CELLS), channel_register(31, CH_CELLS),
                                 channel_register(30, CH_DEPTH), channel_register(31, CH_DEPTH)};
            int quota_addresses[$];
            logic [31:0] quota_data[$];
            logic [31:0] values[$];
            int all[$];
            ofdm_ready_mode = 2;
            wait_cycles(8);
            send_next(30, 1472);
            send_next(31, 1472);
            send_next(30, 1000);
            send_next(31, 904);
            wait_ingress_idle();
            wait_cycles(1500);
            read_registers(addresses, values);
            note($sformatf("before the release reset FREE %0d, CELLS %0d and %0d, DEPTH %0d and %0d",
                           values[0], values[1], values[2], values[3], values[4]));
            if (values[0] > 384 - 60)
                fail($sformatf("FREE reads %0d with four OFDM packets queued", values[0]));

            vif.rst_d2_n = 1'b0;
            model.release_reset(1);
            wait_cycles(40);
            vif.rst_d2_n = 1'b1;
            ofdm_ready_mode = 0;
            wait_cycles(400);
            drain(10000);
            read_registers(addresses, values);
            if (values[0] !== 32'd384 || values[1] !== 0 || values[2] !== 0 || values[3] !== 0 || values[4] !== 0)
                fail($sformatf("after the release reset FREE %0d, CELLS %0d and %0d, DEPTH %0d and %0d, expected 384 and zeros",
                               values[0], values[1], values[2], values[3], values[4]));

            // Fill the buffer behind the stalled port
            all_channels(all);
            foreach (all[i]) begin
                quota_addresses.push_back(channel_register(all[i], CH_QUOTA));
                quota_data.push_back(is_ofdm(all[i]) ? 192 : 0);
            end
            write_registers(quota_addresses, quota_data);
            ofdm_ready_mode = 2;
            for (int k = 0; k < 9; k++) begin
                send_next(30, k < 8 ? 1472 : 384);
                send_next(31, k < 8 ? 1472 : 384);
            end
            wait_ingress_idle();
            wait_cycles(1000);
            read_registers(addresses, values);
            note($sformatf("buffer filled: FREE %0d, CELLS %0d and %0d", values[0], values[1], values[2]));
            if (values[0] > 8)
                fail($sformatf("FREE reads %0d with the buffer filled", values[0]));
            ofdm_ready_mode = 0;
            drain(20000);
            foreach (quota_data[i])
                quota_data[i] = 10;
            write_registers(quota_addresses, quota_data);
            settle_and_check(1000, 1, ofdm_channels);
        endtask

        // CLOCK PHASE
        task run_phase();
            int mark;
            int resets = 0;
            watchdog_cycles = 160000;
            bring_up();
            mark = take_errors();
            for (int phase = 0; phase < 4; phase++)
                for (int variant = 0; variant < 3; variant++) begin
                    @(posedge vif.scq_clk);
                    repeat (phase) @(posedge vif.clk_core);
                    #(variant == 0 ? 0.5 : variant == 1 ? period_ns / 2.0 : period_ns - 0.3);
                    core_reset(variant == 2 ? period_ns : (10 + phase) * period_ns);
                    if (variant == 2)
                        vif.rst_core_n = 1'b1;
                    #(0.37 * phase);
                    bring_up(1, variant != 2);
                    resets++;
                    wait_cycles(40 + 7 * variant);
                end
            note($sformatf("%0d core resets, %0d restarts of the forwarded clocks, restart %0d core edges after release",
                           resets, restarts, restart_offset));
            if (restarts < 8)
                fail($sformatf("forwarded clocks restarted only %0d times", restarts));
            result("DR-09", take_errors() == mark);

            // Bank collisions
            mark = take_errors();
            bank_collisions();
            result("collisions", take_errors() == mark);
        endtask

        // Channel 0 sends a TS at nearly every pacing visit while channel 30 streams, and the
        // ingress writes both. Its frame period steps around the 128-cycle visit, so that the
        // SC-QAM reads meet the OFDM reads and the ingress writes at many relative phases.
        // Only the read latency may change.
        task bank_collisions();
            int channels[$] = '{0, 30};
            int periods[$] = '{127, 125, 133, 123};
            open_channels(channels);
            set_rates(channels, 500000, 2);
            clear_generator();
            gen_mixed_formats = 0;
            foreach (periods[i]) begin
                pace(0, periods[i], 188, 0);
                pace(30, 368, 1472, 50);
                ingress_mode = 1;
                wait_cycles(16000);
            end
            ingress_mode = 0;
            clear_generator();
            gen_mixed_formats = 1;
            wait_ingress_idle();
            drain(40000);
            settle_and_check(1000, 1, channels);
        endtask

        // PARSER AND TRUNCATED FRAMES
        task send_bad(int channel, int bad, int length = 200, int stated = -1);
            frame_item f = data_frame(channel, session_of[channel], next_seq[channel], length, FORMAT_IPV4, -1, bad, 1, stated);
            f.malformed = bad != BAD_KEEP_LATE;
            if (bad == BAD_VLAN_INNER)
                f = data_frame(channel, session_of[channel], next_seq[channel], length, FORMAT_IPV4_VLAN, -1, bad);
            send(f);
        endtask

        // A truncated frame with one payload byte holds a QUOTA write back for two cycles, first
        // for its cell reservation and then for the return of its unused cells. A TIMEOUT write
        // of another value follows the QUOTA write at once. Each round puts one more no-operation
        // ahead of the pair, so that some round lands the QUOTA write on the reservation.
        task quota_writes_near_truncation();
            logic [63:0] commands[$];
            for (int round = 0; round < 14; round++) begin
                commands.delete();
                for (int i = 0; i < round; i++)
                    commands.push_back(command(8'h00, 8'h00, 0, 0));
                commands.push_back(command(8'h01, 8'h00, channel_register(20, CH_QUOTA), 10));
                commands.push_back(command(8'h01, 8'h00, channel_register(20, CH_TIMEOUT), 64));
                send(config_frame(commands));
                wait_ingress_idle();
                send(data_frame(30, session_of[30], next_seq[30], 1400, FORMAT_IPV4, 1, BAD_NONE, 0));
                next_seq[30]++;
                send_next(30, 64);
                wait_ingress_idle();
                wait_cycles(100);
                expect_register(channel_register(20, CH_QUOTA), 10, $sformatf("round %0d of QUOTA writes", round));
            end
            wait_timeout();
            drain(6000);
            expect_register(REG_TRUNCATED, 32'(model.truncated), "truncated frames after QUOTA writes");
        endtask

        task run_parser();
            int channels[$] = '{4, 30};
            frame_item f;
            logic [63:0] commands[$];
            logic [31:0] values[$];
            int mark;
            watchdog_cycles = 80000;
            bring_up();
            open_channels(channels);
            set_rates(channels, 262144, 0);
            set_channel_register(channels, CH_TIMEOUT, 2);

            // Accepted formats, padding and ignored DEPI bytes
            mark = take_errors();
            for (int format = 0; format < 4; format++) begin
                send_next(4, 188 * (format + 1), format);
                send_next(30, 1 + 300 * format, format);
            end
            send_next(30, 1472);
            send_next(4, 1316);
            f = data_frame(30, session_of[30], next_seq[30], 20, FORMAT_IPV6_VLAN, -1, BAD_NONE, 1);
            for (int k = 0; k < 5; k++) begin
                f.beat_data.push_back(64'hA5A5_A5A5_A5A5_A5A5);
                f.beat_keep.push_back(8'hFF);
            end
            next_seq[30]++;
            send(f);
            wait_ingress_idle();
            drain(6000);

            // Malformed frames
            send_bad(30, BAD_ETHERTYPE);
            send_bad(30, BAD_VERSION);
            send_bad(30, BAD_HEADER_LENGTH);
            send_bad(30, BAD_PROTOCOL);
            send_bad(30, BAD_SESSION_ZERO);
            send_bad(30, BAD_KEEP_MIDDLE);
            send_bad(30, BAD_KEEP_HOLE, 3);
            send_bad(30, BAD_VLAN_INNER);
            f = data_frame(30, session_of[30], next_seq[30], 1473);
            f.malformed = 1;
            send(f);
            f = data_frame(30, session_of[30], next_seq[30], 0);
            f.malformed = 1;
            send(f);
            f = data_frame(4, session_of[4], next_seq[4], 1504);
            f.malformed = 1;
            send(f);
            send(data_frame(4, session_of[4], next_seq[4], 200));
            send(data_frame(4, session_of[4], next_seq[4], 376 + 10));
            send(data_frame(4, 32'h0BAD_F00D, 3, 188));
            send(data_frame(30, 32'h0BAD_F00E, 3, 100, FORMAT_IPV6));
            send_next(30, 64);
            send_next(4, 188);
            wait_ingress_idle();
            drain(6000);
            expect_register(REG_MALFORMED, 32'(model.malformed), "malformed frames");
            expect_register(REG_UNKNOWN, 32'(model.unknown), "unknown sessions");
            result("parser", take_errors() == mark);

            // Configuration payload with a partial command and unknown opcodes
            mark = take_errors();
            commands.push_back(command(8'h00, 8'h00, channel_register(4, CH_QUOTA), 99));
            commands.push_back(command(8'h07, 8'h00, channel_register(4, CH_QUOTA), 99));
            commands.push_back(command(8'h02, take_tag(), channel_register(4, CH_QUOTA), 0));
            reply_values.delete();
            reply_tags.delete();
            send(config_frame(commands, 7));
            wait_ingress_idle();
            wait_cycles(300);
            if (reply_values.size() != 1 || reply_values[0] !== 32'd10)
                fail("configuration frame with a partial command gave the wrong replies");
            reply_values.delete();
            reply_tags.delete();
            result("config-payload", take_errors() == mark);

            // Truncated frames: 1,400 bytes stated, 200 sent
            mark = take_errors();
            send(data_frame(30, session_of[30], next_seq[30], 1400, FORMAT_IPV4, 200, BAD_NONE, 0));
            next_seq[30]++;
            send_next(30, 100);
            send(data_frame(4, session_of[4], next_seq[4], 564, FORMAT_IPV4, 238, BAD_NONE, 0));
            next_seq[4]++;
            send_next(4, 188);
            wait_timeout();
            drain(6000);
            expect_register(REG_TRUNCATED, 32'(model.truncated), "truncated frames");
            expect_register(REG_FREE, 384, "cells after truncated frames");
            result("review-3", take_errors() == mark);

            // QUOTA writes next to a truncated frame
            mark = take_errors();
            quota_writes_near_truncation();
            result("quota-write", take_errors() == mark);

            // Byte enables broken late in the payload, after the header has gone on. Such a
            // frame counts as malformed and truncated, and its slot leaves the window in order.
            mark = take_errors();
            send_bad(30, BAD_KEEP_LATE, 600);
            next_seq[30]++;
            send_bad(4, BAD_KEEP_LATE, 376);
            next_seq[4]++;
            send_next(30, 64);
            send_next(4, 188);
            wait_timeout();
            drain(6000);
            expect_register(REG_MALFORMED, 32'(model.malformed), "late keep hole");
            expect_register(REG_TRUNCATED, 32'(model.truncated), "late keep hole");
            expect_register(REG_FREE, 384, "cells after a late keep hole");
            result("keep-late", take_errors() == mark);
            settle_and_check(1000, 1, channels);
        endtask

        // ADMISSION AND STATE PIPELINE
        task run_admission();
            int channels[$] = '{7, 30};
            int burst_delays[$] = '{150, 270, 390, 181, 301, 421, 211, 331};
            int all[$];
            int seqs[$];
            int mark;
            int head;
            logic [31:0] values[$];
            logic [63:0] commands[$];
            watchdog_cycles = 130000;
            bring_up();
            open_channels(channels);
            set_rates(channels, 262144, 0);
            set_channel_register(channels, CH_TIMEOUT, 2);

            // The awaited packet beyond the quota
            mark = take_errors();
            write_register(channel_register(7, CH_QUOTA), 12);
            send_packet(7, 65535);
            wait_ingress_idle();
            wait_cycles(1500);
            seqs = '{1, 2, 3, 4};
            send_sequence(7, seqs);
            wait_ingress_idle();
            wait_cycles(200);
            expect_register(channel_register(7, CH_CELLS), 12, "held packets");
            send_packet(7, 0);
            drain(6000);
            expect_channel_counts(7, 0, 0, "awaited packet");
            result("review-4", take_errors() == mark);

            // No room: equal quotas over the whole buffer leave nothing shared
            // Channel 7 fills its quota with as many 3-cell packets as fit, behind a gap at 5.
            mark = take_errors();
            all_channels(all);
            set_channel_register(all, CH_QUOTA, TOTAL_CELLS / NUM_CHANNELS);
            seqs.delete();
            for (int k = 0; k < TOTAL_CELLS / NUM_CHANNELS / 3; k++)
                seqs.push_back(6 + k);
            send_sequence(7, seqs);
            wait_ingress_idle();
            wait_cycles(100);
            seqs = '{6 + TOTAL_CELLS / NUM_CHANNELS / 3, 5};
            send_sequence(7, seqs);
            wait_timeout();
            drain(6000);
            expect_channel_counts(7, 2, 1, "no room");
            set_channel_register(all, CH_QUOTA, 10);
            result("no-room", take_errors() == mark);

            // Back-to-back headers of one channel across its timer expiry, with state reads
            // The rounds start the burst at different points of the timeout scan, because the
            // expiry meets a header in one cycle of the 256-cycle scan only.
            mark = take_errors();
            send_packet(30, 0, 8);
            wait_ingress_idle();
            wait_cycles(300);
            head = 1;
            foreach (burst_delays[round]) begin
                send_packet(30, head + 1, 8);
                send_packet(30, head + 2, 8);
                wait_ingress_idle();
                wait_cycles(burst_delays[round]);
                for (int k = 3; k < 103; k++) begin
                    send_packet(30, head + k, 1 + k % 6);
                    if (k % 10 == 0) begin
                        commands.delete();
                        commands.push_back(command(8'h02, take_tag(), channel_register(30, CH_STATE), 0));
                        send(config_frame(commands));
                    end
                end
                wait_ingress_idle();
                wait_cycles(1500);
                reply_values.delete();
                reply_tags.delete();
                head = head + 103;
            end
            drain(6000);
            expect_channel_counts(30, 0, burst_delays.size(), "headers across a timer expiry");
            result("DR-06", take_errors() == mark);

            queue_guard(head);
            check_guard_tie("queue guard");
            channels = '{0, 1, 2, 3, 7, 30, 31};
            settle_and_check(0, 1, channels);
            check_guard_reached();
            result("queue-guard", take_errors() == guard_mark);

            mark = take_errors();
            guard_release(head + 120, 0);
            check_guard_tie("guard-timeout");
            channels = '{0, 1, 30};
            settle_and_check(0, 1, channels);
            result("guard-timeout", take_errors() == mark);

            mark = take_errors();
            guard_release(head + 240, 1);
            check_guard_tie("guard-fill");
            channels = '{2, 3, 30};
            settle_and_check(0, 1, channels);
            result("guard-fill", take_errors() == mark);

            mark = take_errors();
            room_race(head + 360);
            channels = '{30};
            settle_and_check(0, 1, channels);
            result("room-race", take_errors() == mark);
        endtask

        // ROOM RACE
        // With every quota at 0 and the OFDM port stalled, channel 30 holds all but one cell. Two
        // 43-byte frames of one cell each follow back to back, then a 1,514-byte frame. Their
        // headers reach the room check 6 cycles apart, so the second query comes before the first
        // reservation has reached the free cells. Only the first frame fits. The model allows the
        // second either way, because the port may free cells early, so the case counts the drops
        // itself while nothing can leave.
        task room_race(int seq);
            int all[$];
            int addresses[$];
            logic [31:0] values[$];
            logic [63:0] commands[$];
            longint deadline;
            logic [31:0] free_value;
            int free_cells;
            int drops_before;
            int cells;
            all_channels(all);
            set_channel_register(all, CH_QUOTA, 0);
            ofdm_ready_mode = 2;

            // Fill to one free cell. The OFDM release fetches a few words before the port stalls
            // it and frees their cells, so the fill is topped up from FREE once that has settled.
            cells = TOTAL_CELLS - 1;
            for (int round = 0; round < 4 && cells > 0; round++) begin
                while (cells > 0) begin
                    send_packet(30, seq, cells >= 23 ? 1472 : 64 * cells);
                    seq++;
                    cells -= cells >= 23 ? 23 : cells;
                end
                wait_ingress_idle();
                wait_cycles(400);
                read_register(REG_FREE, free_value);
                free_cells = int'(free_value);
                cells = free_cells - 1;
            end
            if (free_cells != 1)
                fail($sformatf("room race: FREE reads %0d after the fill, expected 1", free_cells));

            addresses.push_back(channel_register(30, CH_DROPS));
            read_registers(addresses, values);
            drops_before = int'(values[0]);

            send_packet(30, seq, 1);
            send_packet(30, seq + 1, 1);
            send_packet(30, seq + 2, 1472);
            wait_ingress_idle();
            wait_cycles(100);

            // Counts while the port still holds every cell. The reads are sent here rather than
            // through exchange, so that a missing reply fails with this case's own message first,
            // where Verilator stops.
            commands.push_back(command(8'h02, take_tag(), REG_FREE, 0));
            commands.push_back(command(8'h02, take_tag(), channel_register(30, CH_DROPS), 0));
            reply_values.delete();
            reply_tags.delete();
            send(config_frame(commands));
            deadline = vif.cycle + 6000;
            while (reply_values.size() < 2 && vif.cycle < deadline)
                tick();
            if (reply_values.size() < 2) begin
                fail($sformatf("room race: %0d of 2 replies to the reads of FREE and DROPS with the port stalled",
                               reply_values.size()));
            end else begin
                if (reply_values[0] !== 32'd0)
                    fail($sformatf("room race: FREE reads %0d after two one-cell frames at FREE 1, expected 0",
                                   reply_values[0]));
                if (int'(reply_values[1]) - drops_before != 2)
                    fail($sformatf("room race: channel 30 DROPS rose by %0d with the port stalled, expected 2 (the second one-cell frame and the 1,514-byte frame)",
                                   int'(reply_values[1]) - drops_before));
                note($sformatf("room race: FREE %0d and channel 30 DROPS rose by %0d with the port stalled",
                               reply_values[0], int'(reply_values[1]) - drops_before));
            end
            reply_values.delete();
            reply_tags.delete();

            ofdm_ready_mode = 0;
            drain(20000);
            addresses = '{channel_register(30, CH_DROPS)};
            read_registers(addresses, values);
            if (values[0] === 32'hDEAD_BEEF)
                fail("room race: no reply to the read of DROPS after draining");
            else if (int'(values[0]) - drops_before != 2)
                fail($sformatf("room race: channel 30 DROPS rose by %0d after draining, expected 2", int'(values[0]) - drops_before));
            set_channel_register(all, CH_QUOTA, 10);
        endtask

        // Two channels hold 15 packets each behind a missing one while channel 30 takes 1-byte
        // packets back to back. Either both time out in neighbouring scan visits (channels 0 and
        // 1), or headers fill both gaps one after the other (channels 2 and 3), so that two long
        // releases meet the in-order writes in the descriptor queue.
        task guard_release(int stream_seq, bit fill);
            int held[$];
            int all[$];
            int addresses[$];
            logic [31:0] data[$];
            logic [31:0] values[$];
            held = fill ? '{2, 3} : '{0, 1};

            // Quotas that take the held runs, the gap fillers and the stream whole
            all_channels(all);
            foreach (all[i]) begin
                addresses.push_back(channel_register(all[i], CH_QUOTA));
                data.push_back(all[i] == held[0] || all[i] == held[1] ? 48 : all[i] == 30 ? 120 : 0);
            end
            foreach (held[i]) begin
                addresses.push_back(channel_register(held[i], CH_TIMEOUT));
                data.push_back(fill ? 64 : 5);
            end
            write_registers(addresses, data);

            // Held runs, interleaved so that both gaps open together
            foreach (held[i])
                send_packet(held[i], 100, 188);
            for (int s = 102; s < 117; s++)
                foreach (held[i])
                    send_packet(held[i], s, 188);
            wait_ingress_idle();

            // Stream under the guard
            addresses.delete();
            addresses.push_back(channel_register(30, CH_DROPS));
            addresses.push_back(channel_register(30, CH_LOST));
            read_registers(addresses, values);
            guard_drops_before = values[0];
            guard_lost_before = values[1];
            mark_guard_tie();
            model.guard_possible = 1;
            for (int k = 0; k < 120; k++) begin
                send_packet(30, stream_seq + k, 1);
                if (fill && k == 20)
                    foreach (held[i])
                        send_packet(held[i], 101, 188);
            end
            wait_ingress_idle();
            model.guard_possible = 0;
            drain(20000);
            set_channel_register(held, CH_TIMEOUT, 64);
            set_channel_register(all, CH_QUOTA, 10);
        endtask

        // DESCRIPTOR QUEUE GUARD
        // Five channels each hold 15 packets behind a missing one. One configuration frame
        // resynchronizes them all while channel 30 takes 1-byte packets back to back, one header
        // in 6 cycles, so the five releases and the in-order writes meet in the descriptor queue.
        int guard_mark;
        int guard_drops_before;
        int guard_lost_before;
        int guard_bound_before;
        int tie_channels[$];
        int tie_drops_min;
        int tie_drops_max;
        int tie_lost_min;
        int tie_missing[$];

        task queue_guard(int stream_seq);
            int held[$] = '{0, 1, 2, 3, 31};
            int all[$];
            int addresses[$];
            logic [31:0] data[$];
            logic [31:0] values[$];
            logic [63:0] commands[$];
            longint deadline;
            int expected_insert;
            guard_mark = take_errors();
            open_channels(held);
            set_rates(held, 262144, 0);

            // Quotas that take the held runs whole
            all_channels(all);
            foreach (all[i]) begin
                addresses.push_back(channel_register(all[i], CH_QUOTA));
                data.push_back(all[i] < 4 ? 45 : all[i] == 7 ? 10 : all[i] == 30 ? 60 : all[i] == 31 ? 15 : 0);
            end
            write_registers(addresses, data);

            // Held runs
            foreach (held[i]) begin
                send_packet(held[i], 0, is_ofdm(held[i]) ? 64 : 188);
                for (int s = 2; s < 17; s++)
                    send_packet(held[i], s, is_ofdm(held[i]) ? 64 : 188);
            end
            wait_ingress_idle();
            wait_cycles(200);
            read_channel_values(held, CH_STATE, values);
            foreach (held[i])
                if (values[i] !== {16'hFFFD, 16'd1})
                    fail($sformatf("queue guard: channel %0d STATE %08x does not hold seq 2 to 16 behind head 1", held[i], values[i]));

            // Releases under the stream
            addresses.delete();
            addresses.push_back(channel_register(30, CH_DROPS));
            addresses.push_back(channel_register(30, CH_LOST));
            read_registers(addresses, values);
            guard_drops_before = values[0];
            guard_lost_before = values[1];
            guard_bound_before = model.channels[30].drops_max;
            mark_guard_tie();

            // Any hit from here to the end of the stream may be dropped at entry
            model.guard_possible = 1;
            for (int k = 0; k < 20; k++)
                send_packet(30, stream_seq + k, 1);
            foreach (held[i]) begin
                commands.push_back(command(8'h03, 8'h00, held[i], session_of[held[i]]));
                expected_insert = model.insert(session_of[held[i]], held[i]);
            end
            commands.push_back(command(8'h02, take_tag(), REG_INSERT, 0));
            reply_values.delete();
            reply_tags.delete();
            send(config_frame(commands));
            for (int k = 20; k < 120; k++)
                send_packet(30, stream_seq + k, 1);
            wait_ingress_idle();
            model.guard_possible = 0;
            deadline = vif.cycle + 6000;
            while (reply_values.size() < 1 && vif.cycle < deadline)
                tick();
            if (reply_values.size() < 1)
                fail("queue guard: no reply to the INSERT read after the resynchronizing inserts");
            else if (reply_values[0][17:16] !== 2'(expected_insert) || reply_values[0][15:0] !== 16'(model.failed_inserts))
                fail($sformatf("queue guard: INSERT reads %08x, expected result %0d with %0d failed",
                               reply_values[0], expected_insert, model.failed_inserts));
            reply_values.delete();
            reply_tags.delete();
            drain(20000);
            set_channel_register(all, CH_QUOTA, 10);
        endtask

        // Channel 30 takes in-order headers alone, which admission takes whole. A rise of its
        // DROPS beyond what admission and the window explain is the guard dropping headers.
        task check_guard_reached();
            channel_model ch = model.channels[30];
            logic [31:0] values[$];
            int addresses[$];
            int explained;
            int lost;
            addresses.push_back(channel_register(30, CH_DROPS));
            addresses.push_back(channel_register(30, CH_LOST));
            read_registers(addresses, values);
            explained = ch.drops_max - guard_bound_before - ch.guard_drops;
            lost = ch.exact_lost();
            note($sformatf("queue guard: channel 30 DROPS rose by %0d, admission and window explain %0d, %0d of %0d headers under the guard never left",
                           values[0] - guard_drops_before, explained, ch.guard_drops, ch.guard_headers));
            note($sformatf("queue guard: channel 30 LOST rose by %0d, DROPS %0d (model %0d to %0d), LOST %0d (model %0d to %0d, exact %0d)",
                           values[1] - guard_lost_before, values[0], ch.drops_min, ch.drops_max, values[1],
                           ch.lost_min, ch.lost_max, lost));
            if (int'(values[0]) - guard_drops_before <= explained)
                fail($sformatf("queue guard never reached: channel 30 DROPS rose by %0d, no more than admission and window explain (%0d)",
                               values[0] - guard_drops_before, explained));
        endtask

        // Model state at the start of a stream under the guard, with DROPS and LOST of channel 30
        // already in guard_drops_before and guard_lost_before.
        function void mark_guard_tie();
            tie_drops_min = model.channels[30].drops_min;
            tie_drops_max = model.channels[30].drops_max;
            tie_lost_min = model.channels[30].lost_min;
            existing_channels(tie_channels);
            tie_missing.delete();
            foreach (tie_channels[i])
                tie_missing.push_back(model.channels[tie_channels[i]].guard_missing.size());
        endfunction

        // Every packet that never left under the guard must be a header that the guard dropped at
        // entry. Such a drop is counted in DROPS and leaves the channel's window as it was, so a
        // later packet is held behind the empty slot until a timeout declares it lost. A
        // descriptor lost after the window passed its slot is counted in neither. Only channel 30
        // takes headers under the guard, and a held packet of another channel that never left has
        // already failed as never sent.
        // It closes the books first and comes before the counter checks after draining, so that
        // a simulator that stops at the first error still prints it.
        task check_guard_tie(string what);
            logic [31:0] values[$];
            int addresses[$];
            channel_model ch;
            int missing;
            int followed;
            int certain;
            int doubt;
            int drops_rise;
            int lost_rise;
            int lost_certain;
            string seqs;
            wait_cycles(1000);
            model.finish(vif.cycle);
            foreach (tie_channels[i]) begin
                ch = model.channels[tie_channels[i]];
                if (tie_channels[i] != 30 && ch.guard_missing.size() != tie_missing[i])
                    fail($sformatf("%s: channel %0d, which took no header under the guard, has %0d packets missing under it",
                                   what, tie_channels[i], ch.guard_missing.size() - tie_missing[i]));
                if (tie_channels[i] != 30)
                    continue;
                missing = ch.guard_missing.size() - tie_missing[i];
                followed = 0;
                seqs = "";
                for (int k = tie_missing[i]; k < ch.guard_missing.size(); k++) begin
                    seqs = {seqs, $sformatf(" %0d", ch.guard_missing[k])};
                    followed += ch.guard_followed[k];
                end
                addresses.push_back(channel_register(30, CH_DROPS));
                addresses.push_back(channel_register(30, CH_LOST));
                read_registers(addresses, values);

                // Drops that admission and the window explain are exact by now, unless a doubt is left.
                certain = ch.drops_min - tie_drops_min - missing;
                doubt = (ch.drops_max - tie_drops_max) - (ch.drops_min - tie_drops_min);
                drops_rise = int'(values[0]) - guard_drops_before;
                lost_rise = int'(values[1]) - guard_lost_before;
                lost_certain = ch.lost_min - tie_lost_min;
                note($sformatf("%s tie: channel 30, %0d packets never left (seq%s), %0d of them before a later one, DROPS rose by %0d (window %0d to %0d), LOST rose by %0d (window at least %0d)",
                               what, missing, missing > 0 ? seqs : " none", followed, drops_rise, certain, certain + doubt,
                               lost_rise, lost_certain));
                if (drops_rise < certain + missing || drops_rise > certain + doubt + missing)
                    fail($sformatf("%s: channel 30, %0d packets never left, but DROPS rose by %0d where the window explains %0d to %0d besides them",
                                   what, missing, drops_rise, certain, certain + doubt));
                if (lost_rise < lost_certain + followed)
                    fail($sformatf("%s: channel 30 LOST rose by %0d, fewer than the %0d slots that never left before a later packet, besides %0d the window explains",
                                   what, lost_rise, followed, lost_certain));
            end
        endtask

        // RUN
        task run();
            int seed = 1;
            void'($value$plusargs("test=%s", test_name));
            if ($value$plusargs("seed=%d", seed))
                random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
            if (random_state == 0)
                random_state = 1;
            seed_streams();
            $display("RUN %s period %0.3f ns", test_name, period_ns);
            vif.rst_core_n = 1'b0;
            vif.rst_d2_n = 1'b0;
            vif.rst_d4_n = 1'b0;
            repeat (8)
                tick();
            checks_armed = 1;
            case (test_name)
                "workload": run_workload();
                "reorder": run_reorder();
                "config": run_config();
                "backpressure": run_backpressure();
                "overload": run_overload();
                "reset_core": run_reset_core();
                "reset_d4": run_reset_release(0);
                "reset_d2": run_reset_release(1);
                "phase": run_phase();
                "parser": run_parser();
                "admission": run_admission();
                default: fail($sformatf("unknown test %s", test_name));
            endcase
            errors += model.errors;
            $display("RESULT %s: %0d errors, %0d frames, %0d SC-QAM and %0d OFDM words, %0d cycles",
                     test_name, errors, frames_sent, scq_transfers, ofdm_transfers, vif.cycle);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %0d errors", errors);
            $finish;
        endtask
    endclass

endpackage

module dsrx_tb;
    import dsrx_bench_pkg::*;

    real period_ns = 8.138;
    dsrx_tb_if bus ();
    dsrx_bench bench;

    // CLOCK AND STATIC INPUTS
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        bench = new(bus, period_ns);
        bus.clk_core = 1'b0;
        bus.rst_core_n = 1'b0;
        bus.rst_d2_n = 1'b0;
        bus.rst_d4_n = 1'b0;
        bus.scan_clk = 1'b0;
        bus.scan_mode = 1'b0;
        bus.scan_en = 1'b0;
        bus.scan_in = 8'h00;
        bus.s_axis_tdata = '0;
        bus.s_axis_tkeep = '0;
        bus.s_axis_tlast = 1'b0;
        bus.s_axis_tvalid = 1'b0;
        bus.rsp_tready = 1'b1;
        bus.scq_ready = 1'b1;
        bus.ofdm_ready = 1'b1;
        bus.cycle = 0;
        forever begin
            #(period_ns / 2.0);
            bus.clk_core = ~bus.clk_core;
        end
    end

    initial begin
        wait (bench != null);
        bench.run();
    end

    always @(posedge bus.clk_core)
        bus.cycle <= bus.cycle + 1;

    always @(posedge bus.clk_core)
        if (bus.cycle >= bench.watchdog_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d in %s", bus.cycle, bench.test_name);
            $finish;
        end

    dsrx dut (
        .clk_core      (bus.clk_core),
        .rst_core_n    (bus.rst_core_n),
        .rst_d2_n      (bus.rst_d2_n),
        .rst_d4_n      (bus.rst_d4_n),
        .scan_clk      (bus.scan_clk),
        .scan_mode     (bus.scan_mode),
        .scan_en       (bus.scan_en),
        .scan_in       (bus.scan_in),
        .scan_out      (bus.scan_out),
        .s_axis_tdata  (bus.s_axis_tdata),
        .s_axis_tkeep  (bus.s_axis_tkeep),
        .s_axis_tlast  (bus.s_axis_tlast),
        .s_axis_tvalid (bus.s_axis_tvalid),
        .s_axis_tready (bus.s_axis_tready),
        .rsp_tdata     (bus.rsp_tdata),
        .rsp_tlast     (bus.rsp_tlast),
        .rsp_tvalid    (bus.rsp_tvalid),
        .rsp_tready    (bus.rsp_tready),
        .scq_clk       (bus.scq_clk),
        .scq_data      (bus.scq_data),
        .scq_channel   (bus.scq_channel),
        .scq_sop       (bus.scq_sop),
        .scq_eop       (bus.scq_eop),
        .scq_valid     (bus.scq_valid),
        .scq_ready     (bus.scq_ready),
        .ofdm_clk      (bus.ofdm_clk),
        .ofdm_data     (bus.ofdm_data),
        .ofdm_keep     (bus.ofdm_keep),
        .ofdm_channel  (bus.ofdm_channel),
        .ofdm_first    (bus.ofdm_first),
        .ofdm_last     (bus.ofdm_last),
        .ofdm_valid    (bus.ofdm_valid),
        .ofdm_ready    (bus.ofdm_ready)
    );

    // PORT DRIVERS AND MONITORS
    // Inputs change 1 ns after the edge, because the registers behind a port may be clocked a
    // few simulation steps after the port clock, and would then capture a value driven at it.
    always @(posedge bus.clk_core) begin
        bench.core_rise();
        bench.ingress_edge();
        bench.response_edge();
        #1;
        bus.s_axis_tvalid = bench.drive_valid;
        bus.s_axis_tdata = bench.drive_data;
        bus.s_axis_tkeep = bench.drive_keep;
        bus.s_axis_tlast = bench.drive_last;
        bus.rsp_tready = bench.rsp_ready_next;
    end

    always @(negedge bus.clk_core)
        bench.core_fall();

    always @(posedge bus.scq_clk) begin
        bench.scq_edge();
        #1;
        bus.scq_ready = bench.scq_ready_next;
    end

    always @(negedge bus.scq_clk)
        bench.scq_clock_fall();

    always @(posedge bus.ofdm_clk) begin
        bench.ofdm_edge();
        #1;
        bus.ofdm_ready = bench.ofdm_ready_next;
    end

    always @(negedge bus.ofdm_clk)
        bench.ofdm_clock_fall();

    always @(negedge bus.rst_core_n)
        if (bench != null)
            bench.core_reset_fall();

    always @(negedge bus.rst_d4_n)
        if (bench != null)
            bench.d4_reset_fall();

    always @(negedge bus.rst_d2_n)
        if (bench != null)
            bench.d2_reset_fall();

    always @(bus.scq_data or bus.scq_valid or bus.scq_channel or bus.scq_sop or bus.scq_eop)
        if (bench != null)
            bench.scq_output_change();

    always @(bus.ofdm_data or bus.ofdm_valid or bus.ofdm_keep or bus.ofdm_channel or bus.ofdm_first or bus.ofdm_last)
        if (bench != null)
            bench.ofdm_output_change();

    always @(bus.rsp_tdata or bus.rsp_tvalid or bus.rsp_tlast or bus.s_axis_tready)
        if (bench != null)
            bench.core_output_change();

endmodule
