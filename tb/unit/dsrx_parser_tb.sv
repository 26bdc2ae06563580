// Random frame testbench for the parser against a byte-level reference of each frame.
`timescale 1ns/1ps
module dsrx_parser_tb;

    localparam int FRAMES = 4000;
    localparam int WATCHDOG_CYCLES = 400000;

    reg clk = 1'b0;
    reg reset_n = 1'b0;
    always #4.069 clk = ~clk;

    int errors = 0;
    int seed = 1;

    // DUT
    reg  [63:0] s_axis_tdata = 64'd0;
    reg  [7:0]  s_axis_tkeep = 8'd0;
    reg         s_axis_tlast = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    wire        s_axis_tready;
    reg         ready_enable = 1'b0;

    wire        header_valid;
    wire [31:0] header_session;
    wire [15:0] header_sequence;
    wire [10:0] header_length;
    wire        payload_valid;
    wire [63:0] payload_data;
    wire [3:0]  payload_bytes;
    wire        payload_last;
    wire        payload_short;
    wire        parser_malformed;

    dsrx_parser dut (
        .clk              (clk),
        .reset_n          (reset_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .ready_enable     (ready_enable),
        .header_valid     (header_valid),
        .header_session   (header_session),
        .header_sequence  (header_sequence),
        .header_length    (header_length),
        .payload_valid    (payload_valid),
        .payload_data     (payload_data),
        .payload_bytes    (payload_bytes),
        .payload_last     (payload_last),
        .payload_short    (payload_short),
        .parser_malformed (parser_malformed)
    );

    // EXPECTED EVENTS
    // Kind 0 is a good frame, 1 a malformed frame, 2 a frame whose byte enables fail after
    // its header, which must end its payload short together with a malformed pulse.
    int          expect_kind [$];
    int          expect_session [$];
    int          expect_sequence [$];
    int          expect_length [$];
    int          expect_count [$];
    int          expect_short [$];
    byte unsigned expect_bytes [$];

    int frames_good = 0;
    int frames_malformed = 0;
    int frames_short = 0;
    int frames_late_fault = 0;
    int frames_empty = 0;

    // FRAME BUILDER
    byte unsigned frame [$];
    int fault_beat;
    int payload_offset;

    function automatic int random_range(int low, int high);
        return low + ($urandom % (high - low + 1));
    endfunction

    task automatic push16(int value);
        frame.push_back(byte'((value >> 8) & 8'hFF));
        frame.push_back(byte'(value & 8'hFF));
    endtask

    task automatic push32(int value);
        push16((value >> 16) & 16'hFFFF);
        push16(value & 16'hFFFF);
    endtask

    // headers of one frame, with the header faults 1 to 5
    task automatic push_headers(int fault, bit vlan, bit ipv6, int stated, int session, int sequence_number);
        // Ethernet
        for (int i = 0; i < 12; i++) begin
            frame.push_back(byte'($urandom));
        end
        if (vlan) begin
            push16(fault == 1 ? 16'h9100 : 16'h8100);
            push16($urandom % 4096);
            push16(fault == 2 ? 16'h0806 : (ipv6 ? 16'h86DD : 16'h0800));
        end else begin
            push16(fault == 1 ? 16'h0806 : (ipv6 ? 16'h86DD : 16'h0800));
        end

        // IP
        if (ipv6) begin
            frame.push_back(fault == 3 ? 8'h45 : 8'h60 | ($urandom % 16));
            frame.push_back(byte'($urandom));
            push16($urandom);
            push16(stated + 8);
            frame.push_back(fault == 4 ? 8'd17 : 8'd115);
            frame.push_back(byte'($urandom));
            for (int i = 0; i < 32; i++) begin
                frame.push_back(byte'($urandom));
            end
        end else begin
            frame.push_back(fault == 3 ? (($urandom % 2) ? 8'h46 : 8'h65) : 8'h45);
            frame.push_back(byte'($urandom));
            push16(stated + 28);
            push32($urandom);
            frame.push_back(byte'($urandom));
            frame.push_back(fault == 4 ? 8'd6 : 8'd115);
            push16($urandom);
            push32($urandom);
            push32($urandom);
        end

        // L2TPv3 and DEPI
        push32(session);
        push16($urandom);
        push16(sequence_number);
        payload_offset = frame.size();
    endtask

    // Fault codes: 0 none, 1 EtherType, 2 inner EtherType, 3 version or IHL, 4 protocol,
    // 5 session 0, 6 length 0, 7 length over 1,472, 8 byte enable hole in the header,
    // 9 frame cut at or before the end of the sequence number, 10 byte enable fault in the
    // payload, 11 truncated.
    task automatic make_frame(int fault);
        bit vlan;
        bit ipv6;
        int length;
        int session;
        int sequence_number;
        int stated;
        int padding;
        int cut;
        int present;
        int delivered;
        int last_beat;
        int first_fault;
        int final_fault;
        int payload_word;

        frame.delete();
        fault_beat = -1;
        vlan = $urandom % 2;
        ipv6 = $urandom % 2;
        if (fault == 2) begin
            vlan = 1'b1;
        end
        case ($urandom % 4)
            0: length = random_range(1, 16);
            1: length = random_range(1, 200);
            2: length = 188 * random_range(1, 7);
            default: length = random_range(1, 1472);
        endcase
        session = $urandom;
        if (session == 0 || fault == 5) begin
            session = (fault == 5) ? 0 : 1;
        end
        sequence_number = $urandom % 65536;
        stated = length;
        if (fault == 6) begin
            stated = 0;
        end
        if (fault == 7) begin
            stated = random_range(1473, 1600);
        end

        push_headers(fault, vlan, ipv6, stated, session, sequence_number);

        for (int i = 0; i < length; i++) begin
            frame.push_back(byte'($urandom));
        end
        padding = ($urandom % 3 == 0) ? random_range(1, 20) : 0;
        if (frame.size() < 60 && ($urandom % 2)) begin
            padding = 60 - frame.size();
        end
        for (int i = 0; i < padding; i++) begin
            frame.push_back(byte'($urandom));
        end

        // Truncation
        // A frame cut right after its sequence number is truncated with an empty payload, and one
        // cut inside the sequence number or earlier is malformed.
        present = length;
        cut = frame.size();
        if (fault == 9) begin
            cut = payload_offset - random_range(0, 6);
            while (frame.size() > cut) begin
                void'(frame.pop_back());
            end
            present = 0;
        end
        if (fault == 11 && length > 1) begin
            present = random_range(1, length - 1);
            while (frame.size() > payload_offset + present) begin
                void'(frame.pop_back());
            end
        end

        // Byte enable faults
        last_beat = (frame.size() - 1) / 8;
        delivered = present;
        if (fault == 8) begin
            fault_beat = random_range(0, (payload_offset - 3) / 8);
            if (fault_beat == last_beat) begin
                fault_beat = -1;
            end
        end
        if (fault == 10) begin
            first_fault = payload_offset / 8 + 1;
            payload_word = (length - 1) / 8;
            final_fault = payload_offset / 8 + payload_word + 1;
            if (final_fault > last_beat - 1) begin
                final_fault = last_beat - 1;
            end
            if (first_fault <= final_fault) begin
                fault_beat = random_range(first_fault, final_fault);
                delivered = 8 * fault_beat - payload_offset;
                if (delivered > length) begin
                    delivered = length;
                end
            end
        end

        // Expected outcome
        if ((fault >= 1 && fault <= 8 && !(fault == 8 && fault_beat < 0)) || (fault == 9 && cut < payload_offset)) begin
            expect_kind.push_back(1);
            frames_malformed++;
        end else begin
            expect_kind.push_back((fault == 10 && fault_beat >= 0) ? 2 : 0);
            expect_session.push_back(session);
            expect_sequence.push_back(sequence_number);
            expect_length.push_back(length);
            expect_count.push_back(delivered);
            expect_short.push_back((fault == 10 && fault_beat >= 0) || delivered < length);
            for (int i = 0; i < delivered; i++) begin
                expect_bytes.push_back(frame[payload_offset + i]);
            end
            if (fault == 10 && fault_beat >= 0) begin
                frames_late_fault++;
            end else if (delivered == 0) begin
                frames_empty++;
            end else if (delivered < length) begin
                frames_short++;
            end else begin
                frames_good++;
            end
        end
    endtask

    // DRIVER
    int idle_percent = 20;

    task automatic send_frame();
        int beats;
        beats = (frame.size() + 7) / 8;
        for (int beat = 0; beat < beats; beat++) begin
            while (($urandom % 100) < idle_percent) begin
                @(negedge clk);
                s_axis_tvalid = 1'b0;
            end
            @(negedge clk);
            s_axis_tvalid = 1'b1;
            s_axis_tlast = (beat == beats - 1);
            s_axis_tkeep = 8'd0;
            s_axis_tdata = {$urandom, $urandom};
            for (int lane = 0; lane < 8; lane++) begin
                if (8 * beat + lane < frame.size()) begin
                    s_axis_tdata[8*lane +: 8] = frame[8 * beat + lane];
                    s_axis_tkeep[lane] = 1'b1;
                end
            end
            if (beat == fault_beat) begin
                s_axis_tkeep = s_axis_tlast ? 8'h05 : 8'h7F;
            end
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
    endtask

    // MONITOR
    bit payload_open = 1'b0;
    int open_kind;
    int open_count;
    int open_short;
    int received;
    int cycle = 0;
    int last_payload_cycle = -10;
    int headers_seen = 0;
    int malformed_seen = 0;
    int empty_payloads = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset_n) begin
            // Payload before header, so that a payload word in the header's own cycle fails.
            if (payload_valid) begin
                if (!payload_open) begin
                    $display("ERROR cycle %0d: payload word with no open header", cycle);
                    errors++;
                end else begin
                    // An empty payload is a single last, short word with no byte.
                    if (payload_bytes > 8 || (payload_bytes == 0 && !(payload_last && payload_short))) begin
                        $display("ERROR cycle %0d: payload_bytes %0d", cycle, payload_bytes);
                        errors++;
                    end
                    if (payload_bytes == 0 && payload_last && payload_short) begin
                        empty_payloads++;
                    end
                    for (int lane = 0; lane < 8; lane++) begin
                        if (lane < payload_bytes) begin
                            if (expect_bytes.size() == 0 || received >= open_count) begin
                                $display("ERROR cycle %0d: payload byte beyond the expected %0d", cycle, open_count);
                                errors++;
                            end else begin
                                if (payload_data[8*lane +: 8] !== expect_bytes[0]) begin
                                    $display("ERROR cycle %0d: payload byte %0d is %h, expected %h",
                                             cycle, received, payload_data[8*lane +: 8], expect_bytes[0]);
                                    errors++;
                                end
                                void'(expect_bytes.pop_front());
                                received++;
                            end
                        end else if (payload_data[8*lane +: 8] !== 8'h00) begin
                            $display("ERROR cycle %0d: lane %0d beyond payload_bytes is not zero", cycle, lane);
                            errors++;
                        end
                    end
                    if (!payload_last && payload_bytes != 8) begin
                        $display("ERROR cycle %0d: partial payload word before the last", cycle);
                        errors++;
                    end
                    if (payload_last) begin
                        payload_open = 1'b0;
                        if (received != open_count) begin
                            $display("ERROR cycle %0d: payload ended after %0d bytes, expected %0d",
                                     cycle, received, open_count);
                            errors++;
                            while (received < open_count && expect_bytes.size() > 0) begin
                                void'(expect_bytes.pop_front());
                                received++;
                            end
                        end
                        if (payload_short !== open_short[0]) begin
                            $display("ERROR cycle %0d: payload_short %0d, expected %0d", cycle, payload_short, open_short);
                            errors++;
                        end
                        if ((open_kind == 2) !== (parser_malformed === 1'b1)) begin
                            $display("ERROR cycle %0d: malformed pulse %0d with the last word of kind %0d",
                                     cycle, parser_malformed, open_kind);
                            errors++;
                        end
                    end
                end
            end else if (payload_short) begin
                $display("ERROR cycle %0d: payload_short without payload_valid", cycle);
                errors++;
            end

            if (header_valid) begin
                headers_seen++;
                if (payload_open) begin
                    $display("ERROR cycle %0d: header while a payload is open", cycle);
                    errors++;
                end
                if (expect_kind.size() == 0 || expect_kind[0] == 1) begin
                    $display("ERROR cycle %0d: unexpected header (session %h)", cycle, header_session);
                    errors++;
                    if (expect_kind.size() > 0) begin
                        void'(expect_kind.pop_front());
                    end
                end else begin
                    open_kind = expect_kind.pop_front();
                    if (header_session !== expect_session[0] || header_sequence !== expect_sequence[0][15:0]
                        || header_length !== expect_length[0][10:0]) begin
                        $display("ERROR cycle %0d: header %h %h %0d, expected %h %h %0d", cycle,
                                 header_session, header_sequence, header_length,
                                 expect_session[0], expect_sequence[0], expect_length[0]);
                        errors++;
                    end
                    void'(expect_session.pop_front());
                    void'(expect_sequence.pop_front());
                    void'(expect_length.pop_front());
                    open_count = expect_count.pop_front();
                    open_short = expect_short.pop_front();
                    received = 0;
                    payload_open = 1'b1;
                end
            end

            if (parser_malformed) begin
                malformed_seen++;
            end
            if (parser_malformed && !(payload_valid && payload_last && open_kind == 2)) begin
                if (expect_kind.size() == 0 || expect_kind[0] != 1) begin
                    $display("ERROR cycle %0d: unexpected malformed pulse", cycle);
                    errors++;
                end else begin
                    void'(expect_kind.pop_front());
                end
            end
        end
    end

    // SEQUENCE CUT CASE
    // Frames of stated length 100 cut right after the sequence number, which must pass on their
    // header with an empty, short payload, or one byte earlier, which must be malformed.
    int cut_truncated = 0;
    int cut_malformed = 0;
    int cut_missed = 0;

    task automatic send_cut_frame(bit vlan, bit ipv6, int back, int cut_beat, int cut_keep);
        int session;
        int sequence_number;
        int last_beat;
        int last_keep;
        int headers_before;
        int malformed_before;
        int empty_before;
        int errors_before;
        bit missed;
        string variant;

        variant = $sformatf("%s%s, cut %0d byte%s before the payload", ipv6 ? "IPv6" : "IPv4",
                            vlan ? " with VLAN" : "", back, (back == 1) ? "" : "s");
        frame.delete();
        fault_beat = -1;
        session = 1 + ($urandom % 32'h7FFF_FFFF);
        sequence_number = $urandom % 65536;
        push_headers(0, vlan, ipv6, 100, session, sequence_number);
        for (int i = 0; i < 100; i++) begin
            frame.push_back(byte'($urandom));
        end
        while (frame.size() > payload_offset - back) begin
            void'(frame.pop_back());
        end

        last_beat = (frame.size() - 1) / 8;
        last_keep = (1 << (frame.size() - 8 * last_beat)) - 1;
        if (last_beat != cut_beat || last_keep != cut_keep) begin
            $display("ERROR %s: frame ends on beat %0d with tkeep %h, expected beat %0d with %h",
                     variant, last_beat, last_keep, cut_beat, cut_keep);
            errors++;
        end

        if (back == 0) begin
            expect_kind.push_back(0);
            expect_session.push_back(session);
            expect_sequence.push_back(sequence_number);
            expect_length.push_back(100);
            expect_count.push_back(0);
            expect_short.push_back(1);
        end else begin
            expect_kind.push_back(1);
        end

        headers_before = headers_seen;
        malformed_before = malformed_seen;
        empty_before = empty_payloads;
        errors_before = errors;
        send_frame();
        repeat (12) @(negedge clk);

        missed = (errors != errors_before) || (expect_kind.size() != 0) || payload_open;
        if (back == 0) begin
            missed |= (headers_seen != headers_before + 1) || (empty_payloads != empty_before + 1)
                      || (malformed_seen != malformed_before);
        end else begin
            missed |= (malformed_seen != malformed_before + 1) || (headers_seen != headers_before)
                      || (empty_payloads != empty_before);
        end

        if (missed) begin
            $display("ERROR %s: %0d headers, %0d empty payloads, %0d malformed pulses", variant,
                     headers_seen - headers_before, empty_payloads - empty_before, malformed_seen - malformed_before);
            errors++;
            cut_missed++;
            expect_kind.delete();
            expect_session.delete();
            expect_sequence.delete();
            expect_length.delete();
            expect_count.delete();
            expect_short.delete();
            expect_bytes.delete();
            payload_open = 1'b0;
        end else if (back == 0) begin
            cut_truncated++;
        end else begin
            cut_malformed++;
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
    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));

        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (5) @(negedge clk);
        if (s_axis_tready !== 1'b0) begin
            $display("ERROR s_axis_tready high before ready_enable");
            errors++;
        end

        // A beat offered in the cycle where tready rises must be taken.
        ready_enable = 1'b1;
        @(posedge clk);
        #1;
        if (s_axis_tready !== 1'b1) begin
            $display("ERROR s_axis_tready not high one cycle after ready_enable");
            errors++;
        end

        // each header variant with the last beat and byte enables of its cut after the sequence number
        idle_percent = 0;
        for (int back = 0; back < 2; back++) begin
            send_cut_frame(1'b0, 1'b0, back, 5, back ? 8'h01 : 8'h03);
            send_cut_frame(1'b1, 1'b0, back, 5, back ? 8'h1F : 8'h3F);
            send_cut_frame(1'b0, 1'b1, back, 7, back ? 8'h1F : 8'h3F);
            send_cut_frame(1'b1, 1'b1, back, 8, back ? 8'h01 : 8'h03);
        end
        $display("CASE sequence-cut: %0d frames, %0d truncated with an empty payload, %0d malformed, %0d missed",
                 cut_truncated + cut_malformed + cut_missed, cut_truncated, cut_malformed, cut_missed);

        for (int n = 0; n < FRAMES; n++) begin
            idle_percent = (n < FRAMES / 2) ? 0 : 20;
            if (n < 200) begin
                make_frame(0);
            end else if ($urandom % 3 == 0) begin
                make_frame(random_range(1, 11));
            end else begin
                make_frame(0);
            end
            send_frame();
            if (s_axis_tready !== 1'b1) begin
                $display("ERROR s_axis_tready dropped during traffic");
                errors++;
            end
            // A missed frame leaves the expected events out of step, so the run stops early.
            if (errors > 100) begin
                $display("ERROR stopped after frame %0d of %0d", n + 1, FRAMES);
                break;
            end
        end

        repeat (20) @(negedge clk);
        if (expect_kind.size() != 0 || expect_bytes.size() != 0 || payload_open) begin
            $display("ERROR %0d events and %0d bytes still expected at the end", expect_kind.size(), expect_bytes.size());
            errors++;
        end
        $display("frames: %0d good, %0d truncated, %0d truncated with an empty payload, %0d payload fault, %0d malformed",
                 frames_good, frames_short, frames_empty, frames_late_fault, frames_malformed);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("errors: %0d", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
