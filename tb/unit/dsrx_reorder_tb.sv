`timescale 1ns/1ps
`default_nettype none

module dsrx_reorder_tb;

    parameter int NUM_CHANNELS = 24;

    localparam int CELLS = 384;
    localparam int SCQ_CHANNELS = NUM_CHANNELS - 2;   // channels 0 to NUM_CHANNELS-3
    localparam int OFDM_CHANNEL = 30;                  // first of the OFDM channels 30 and 31

    reg clk = 1'b0;
    reg reset_n = 1'b0;

    always #4.069 clk = ~clk;

    // DUT
    reg         lookup_valid = 1'b0;
    reg  [1:0]  lookup_kind = 2'd0;
    reg  [4:0]  lookup_channel = 5'd0;
    reg  [15:0] lookup_sequence = 16'd0;
    reg  [5:0]  lookup_cells = 6'd0;
    reg  [10:0] lookup_length = 11'd0;
    wire        room_query;
    wire [4:0]  room_channel;
    wire [5:0]  room_cells;
    reg         room_ok = 1'b0;
    wire        decision_valid;
    wire [1:0]  decision_kind;
    wire [4:0]  decision_channel;
    wire [5:0]  decision_cells;
    wire        decision_mpt;
    reg         stored_valid = 1'b0;
    reg  [8:0]  stored_first = 9'd0;
    reg  [8:0]  stored_last = 9'd0;
    reg  [10:0] stored_length = 11'd0;
    reg         stored_truncated = 1'b0;
    wire        handover_valid;
    reg         handover_ready = 1'b1;
    wire [4:0]  handover_channel;
    wire [8:0]  handover_first;
    wire [8:0]  handover_last;
    wire [10:0] handover_length;
    wire        handover_truncated;
    reg         resync_valid = 1'b0;
    reg  [4:0]  resync_channel = 5'd0;
    reg         register_write = 1'b0;
    reg         register_read = 1'b0;
    reg  [15:0] register_address = 16'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_ack;
    wire [31:0] register_read_data;
    wire        init_done;

    dsrx_reorder #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (1'b0),
        .lookup_valid        (lookup_valid),
        .lookup_kind         (lookup_kind),
        .lookup_channel      (lookup_channel),
        .lookup_sequence     (lookup_sequence),
        .lookup_cells        (lookup_cells),
        .lookup_length       (lookup_length),
        .room_query          (room_query),
        .room_channel        (room_channel),
        .room_cells          (room_cells),
        .room_ok             (room_ok),
        .decision_valid      (decision_valid),
        .decision_kind       (decision_kind),
        .decision_channel    (decision_channel),
        .decision_cells      (decision_cells),
        .decision_mpt        (decision_mpt),
        .stored_valid        (stored_valid),
        .stored_first        (stored_first),
        .stored_last         (stored_last),
        .stored_length       (stored_length),
        .stored_truncated    (stored_truncated),
        .handover_valid      (handover_valid),
        .handover_ready      (handover_ready),
        .handover_channel    (handover_channel),
        .handover_first      (handover_first),
        .handover_last       (handover_last),
        .handover_length     (handover_length),
        .handover_truncated  (handover_truncated),
        .resync_valid        (resync_valid),
        .resync_channel      (resync_channel),
        .register_write      (register_write),
        .register_read       (register_read),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_ack        (register_ack),
        .register_read_data  (register_read_data),
        .init_done           (init_done)
    );

    // BOOKKEEPING
    integer errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(input string message);
        errors = errors + 1;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // BUFFER MANAGER MODEL
    // Cells are numbered 0 to 383. A stored packet is known by its first cell_number until handover.
    int     free_list[$];
    int     next_cell[int];
    int     packet_channel[int];
    int     packet_sequence[int];
    int     packet_last[int];
    int     packet_length[int];
    int     packet_truncated[int];
    int     packet_reported[int];
    int     truncate_keep[int];                  // key channel * 65536 + sequence_number
    int     report_first[$];
    longint report_due[$];
    int     zero_length[32][$];                  // truncated packets without cells, by channel
    int     handed[32][$];
    int     stored_sequence[32][$];              // store decisions, by channel
    int     report_delay = 12;
    bit     deny_room = 1'b0;
    int     decision_expect_kind[$];
    int     decision_expect_channel[$];
    int     decision_expect_cells[$];
    int     decision_expect_sequence[$];
    longint decision_expect_cycle[$];
    longint decision_latency = 0;

    initial begin
        for (int c = 0; c < CELLS; c++)
            free_list.push_back(c);
    end

    always @(posedge clk)
        room_ok <= room_query && !deny_room && (free_list.size() >= room_cells);

    // DECISIONS, one per lookup in lookup order
    always @(posedge clk) begin
        if (lookup_valid) begin
            decision_expect_kind.push_back(lookup_kind);
            decision_expect_channel.push_back(lookup_channel);
            decision_expect_cells.push_back(lookup_cells);
            decision_expect_sequence.push_back(lookup_sequence);
            decision_expect_cycle.push_back(cycle);
        end
        if (decision_valid) begin
            if (decision_expect_kind.size() == 0) begin
                fail("decision without a lookup");
            end else begin
                int kind;
                int sequence_number;
                kind = decision_expect_kind.pop_front();
                sequence_number = decision_expect_sequence.pop_front();
                decision_latency = cycle - decision_expect_cycle.pop_front();
                if (decision_latency > 8)
                    fail($sformatf("decision %0d cycles after its lookup", decision_latency));
                if (decision_channel != decision_expect_channel.pop_front())
                    fail("decision channel differs from its lookup");
                if (decision_cells != decision_expect_cells.pop_front())
                    fail("decision cells differ from its lookup");
                if (kind == 2 && decision_kind != 2)
                    fail("configuration lookup without a configuration decision");
                if ((kind == 0 || kind == 3) && decision_kind != 0)
                    fail("miss or malformed lookup not dropped");
                if (kind == 1 && decision_kind == 2)
                    fail("hit decided as configuration");
                if (kind == 1 && decision_mpt != (decision_channel < OFDM_CHANNEL))
                    fail("decision_mpt wrong");
                if (kind == 1 && decision_kind == 1) begin
                    store_packet(decision_channel, sequence_number, decision_cells);
                    stored_sequence[decision_channel].push_back(sequence_number);
                end
            end
        end
    end

    function automatic void store_packet(input int channel, input int sequence_number, input int cells);
        int first;
        int previous;
        int cell_number;
        if (free_list.size() < cells) begin
            fail("store decision without room");
            return;
        end
        first = free_list.pop_front();
        previous = first;
        for (int k = 1; k < cells; k++) begin
            cell_number = free_list.pop_front();
            next_cell[previous] = cell_number;
            previous = cell_number;
        end
        packet_channel[first] = channel;
        packet_sequence[first] = sequence_number;
        packet_last[first] = previous;
        packet_length[first] = cells * 64;
        packet_truncated[first] = 0;
        packet_reported[first] = 0;
        report_first.push_back(first);
        report_due.push_back(cycle + report_delay);
    endfunction

    function automatic void free_chain(input int first, input int last);
        int cell_number;
        cell_number = first;
        forever begin
            free_list.push_back(cell_number);
            if (cell_number == last)
                break;
            cell_number = next_cell[cell_number];
        end
    endfunction

    // STORED REPORTS, in store order
    always @(posedge clk) begin
        stored_valid <= 1'b0;
        if (report_first.size() != 0 && report_due[0] <= cycle) begin
            int first;
            int key;
            int keep;
            int cell_number;
            int last;
            first = report_first.pop_front();
            void'(report_due.pop_front());
            key = packet_channel[first] * 65536 + packet_sequence[first];
            packet_reported[first] = 1;
            stored_valid <= 1'b1;
            stored_first <= first[8:0];
            stored_truncated <= 1'b0;
            stored_last <= packet_last[first][8:0];
            stored_length <= packet_length[first][10:0];
            if (truncate_keep.exists(key)) begin
                keep = truncate_keep[key];
                stored_truncated <= 1'b1;
                if (keep == 0) begin
                    free_chain(first, packet_last[first]);
                    zero_length[packet_channel[first]].push_back(packet_sequence[first]);
                    stored_length <= 11'd0;
                    packet_reported.delete(first);
                end else begin
                    cell_number = first;
                    for (int k = 1; k < keep; k++)
                        cell_number = next_cell[cell_number];
                    last = cell_number;
                    if (last != packet_last[first])
                        free_chain(next_cell[last], packet_last[first]);
                    packet_last[first] = last;
                    packet_length[first] = keep * 64 - 10;
                    packet_truncated[first] = 1;
                    stored_last <= last[8:0];
                    stored_length <= packet_length[first][10:0];
                end
            end
        end
    end

    // QUEUE MODEL
    bit ready_random = 1'b0;
    bit ready_hold = 1'b0;
    int ready_period = 0;                        // ready in one cycle of every ready_period

    always @(negedge clk)
        handover_ready <= !ready_hold && (!ready_random || ($urandom % 4 != 0)) &&
                          (ready_period == 0 || cycle % ready_period == 0);

    always @(posedge clk) begin
        if (handover_valid && handover_ready) begin
            int first;
            first = handover_first;
            if (handover_truncated && handover_length == 0) begin
                if (zero_length[handover_channel].size() == 0)
                    fail("empty truncated handover that was never reported");
                else
                    handed[handover_channel].push_back(zero_length[handover_channel].pop_front());
            end else if (!packet_reported.exists(first)) begin
                fail($sformatf("handover of cell_number %0d, which holds no reported packet", first));
            end else begin
                if (packet_reported[first] == 0)
                    fail("handover before the stored report");
                if (packet_channel[first] != handover_channel)
                    fail("handover on the wrong channel");
                if (packet_last[first] != handover_last || packet_length[first] != handover_length ||
                    packet_truncated[first] != handover_truncated)
                    fail($sformatf("handover descriptor differs from the stored report (channel %0d sequence_number %0d)",
                                   handover_channel, packet_sequence[first]));
                handed[handover_channel].push_back(packet_sequence[first]);
                free_chain(first, packet_last[first]);
                packet_reported.delete(first);
            end
        end
    end

    // PROTOCOL MONITORS
    int order_peak = 0;
    bit order_over = 1'b0;

    always @(posedge clk) begin
        if (reset_n && init_done) begin
            if (dut.order_count > order_peak)
                order_peak = dut.order_count;
            if (dut.lookup_count == 2'd2 && lookup_valid && !dut.take_lookup)
                fail("lookup FIFO overflow");
            if ({27'd0, dut.order_count} + {30'd0, dut.push_count} > 32'd16) begin
                if (!order_over)
                    fail("ordered descriptor queue overflow");
                order_over = 1'b1;
            end else begin
                order_over = 1'b0;
            end
            if (stored_valid && dut.fill_read == dut.fill_write)
                fail("stored report without a waiting write entry");
            if (!register_ack && register_read_data !== 32'd0)
                fail("register read data not zero outside an answer");
        end
    end

    // STIMULUS
    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic lookup(input int kind, input int channel, input int sequence_number, input int cells = 1);
        @(negedge clk);
        lookup_valid = 1'b1;
        lookup_kind = kind[1:0];
        lookup_channel = channel[4:0];
        lookup_sequence = sequence_number[15:0];
        lookup_cells = cells[5:0];
        lookup_length = 11'(cells * 64);
        @(negedge clk);
        lookup_valid = 1'b0;
        idle(6);
    endtask

    task automatic header(input int channel, input int sequence_number, input int cells = 1);
        lookup(1, channel, sequence_number, cells);
    endtask

    task automatic resync(input int channel);
        @(negedge clk);
        resync_valid = 1'b1;
        resync_channel = channel[4:0];
        @(negedge clk);
        resync_valid = 1'b0;
    endtask

    task automatic write_register(input int address, input int data);
        @(negedge clk);
        register_write = 1'b1;
        register_address = address[15:0];
        register_write_data = data;
        @(negedge clk);
        register_write = 1'b0;
    endtask

    // A read is answered within 8 cycles or not at all.
    task automatic read_register(input int address, output int data, input bit owned = 1'b1);
        int waited;
        @(negedge clk);
        register_read = 1'b1;
        register_address = address[15:0];
        @(negedge clk);
        register_read = 1'b0;
        waited = 1;
        data = -1;
        while (waited <= 8 && !register_ack) begin
            @(negedge clk);
            waited++;
        end
        if (register_ack) begin
            data = register_read_data;
            if (!owned)
                fail($sformatf("read of 0x%04x answered, which the unit does not own", address));
        end else if (owned) begin
            fail($sformatf("read of 0x%04x not answered within 8 cycles", address));
        end
        idle(2);
    endtask

    function automatic int channel_address(input int channel, input int register_number);
        return 32'h1000 + 16 * channel + register_number;
    endfunction

    function automatic int held_mask(input int sequences[$]);
        int mask = 0;
        foreach (sequences[k])
            mask = mask | (1 << (16 + (sequences[k] % 16)));
        return mask;
    endfunction

    bit channel_used[32];
    int drops_base[32];                          // DROPS and LOST when the channel was last taken
    int lost_base[32];

    task automatic check_channel(input string name, input int channel, input int expected[$],
                                 input int drops, input int lost);
        int value;
        if (!same(handed[channel], expected))
            fail($sformatf("%s: handed over %p, expected %p", name, handed[channel], expected));
        read_register(channel_address(channel, 4), value);
        if (value - drops_base[channel] != drops)
            fail($sformatf("%s: DROPS %0d, expected %0d", name, value - drops_base[channel], drops));
        read_register(channel_address(channel, 5), value);
        if (value - lost_base[channel] != lost)
            fail($sformatf("%s: LOST %0d, expected %0d", name, value - lost_base[channel], lost));
    endtask

    task automatic check_state(input string name, input int channel, input int expected);
        int value;
        read_register(channel_address(channel, 8), value);
        if (value != expected)
            fail($sformatf("%s: STATE 0x%08x, expected 0x%08x", name, value, expected));
    endtask

    function automatic bit same(input int a[$], input int b[$]);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[k])
            if (a[k] != b[k])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int sequence_range(input int first, input int last, ref int list[$]);
        for (int s = first; s <= last; s++)
            list.push_back(s & 16'hffff);
        return 0;
    endfunction

    task automatic quick_header(input int channel, input int sequence_number);
        @(negedge clk);
        lookup_valid = 1'b1;
        lookup_kind = 2'd1;
        lookup_channel = channel[4:0];
        lookup_sequence = sequence_number[15:0];
        lookup_cells = 6'd1;
        lookup_length = 11'd64;
        @(negedge clk);
        lookup_valid = 1'b0;
        idle(4);
    endtask

    // first + 1 is left open, so the channel holds 15 packets behind a gap
    task automatic hold_fifteen(input int channel, input int first);
        header(channel, first);
        for (int s = first + 2; s <= first + 16; s++)
            header(channel, s);
    endtask

    task automatic forget_channel(input int channel);
        handed[channel].delete();
        stored_sequence[channel].delete();
    endtask

    // CHANNEL CHOICE
    // The tests are written for channels 0 to 29. One above the highest SC-QAM channel of the build
    // moves 8 down, onto channels 14 to 21, which exist at every channel count and which no channel
    // kept in place can meet. The three resynchronized channels and the stream channel of the long
    // releases therefore stay apart.
    function automatic int test_channel(input int channel);
        if (channel < SCQ_CHANNELS || channel >= OFDM_CHANNEL)
            return channel;
        return channel - 8;
    endfunction

    function automatic bit channel_exists(input int channel);
        return (channel < SCQ_CHANNELS) || (channel >= OFDM_CHANNEL);
    endfunction

    // A channel that an earlier test used is resynchronized, gets TIMEOUT 64 back, and its DROPS
    // and LOST become the zero of the counts that check_channel expects.
    task automatic take_channel(input int channel);
        if (channel_used[channel]) begin
            resync(channel);
            idle(40);
            forget_channel(channel);
            write_register(channel_address(channel, 1), 64);
            read_register(channel_address(channel, 4), drops_base[channel]);
            read_register(channel_address(channel, 5), lost_base[channel]);
        end
        channel_used[channel] = 1'b1;
    endtask

    // Every stored packet is handed over exactly once and in sequence order, and every header
    // that was not stored is counted in DROPS.
    task automatic check_stored(input string name, input int channel, input int headers, input int drops_before);
        int expected_list[$];
        int drops_now;
        expected_list = stored_sequence[channel];
        expected_list.sort();
        if (!same(handed[channel], expected_list))
            fail($sformatf("%s: channel %0d handed over %p, stored %p", name, channel, handed[channel],
                           stored_sequence[channel]));
        read_register(channel_address(channel, 4), drops_now);
        if (drops_now - drops_before != headers - stored_sequence[channel].size())
            fail($sformatf("%s: channel %0d, %0d headers, %0d stored, DROPS up by %0d", name, channel, headers,
                           stored_sequence[channel].size(), drops_now - drops_before));
        if (drops_now != drops_before)
            $display("%s: %0d of %0d headers on channel %0d dropped", name, drops_now - drops_before, headers, channel);
    endtask

    // TESTS
    int value;
    int expected[$];
    int channel;
    int collision_channel;
    int stream_channel;
    int lost_before;
    int long_period = 5;
    int register_numbers[4] = '{1, 4, 5, 8};         // TIMEOUT, DROPS, LOST, STATE
    int long_channels[2] = '{OFDM_CHANNEL, OFDM_CHANNEL + 1};

    initial begin
        #1;
        idle(3);
        reset_n = 1'b1;

        // INITIALIZATION
        begin
            int waited;
            waited = 0;
            while (!init_done && waited < 200) begin
                @(negedge clk);
                waited++;
            end
            if (!init_done)
                fail("init_done not raised");
            $display("init_done after %0d cycles", waited);
        end
        check_state("init", 3, 0);

        // REGISTERS
        read_register(16'h0002, value);
        if (value != 4)
            fail($sformatf("RESYNC resets to %0d", value));
        read_register(channel_address(17, 1), value);
        if (value != 64)
            fail($sformatf("TIMEOUT resets to %0d", value));
        write_register(channel_address(17, 1), 32'hffff_f123);
        read_register(channel_address(17, 1), value);
        if (value != 32'h123)
            fail($sformatf("TIMEOUT reads back 0x%0x", value));
        write_register(channel_address(17, 1), 64);
        read_register(channel_address(17, 0), value, 1'b0);
        read_register(channel_address(17, 7), value, 1'b0);
        read_register(16'h0001, value, 1'b0);
        read_register(16'h1200, value, 1'b0);
        for (int c = 0; c < 32; c++) begin
            foreach (register_numbers[k]) begin
                read_register(channel_address(c, register_numbers[k]), value, channel_exists(c));
                if (k == 0 && channel_exists(c) && value != 64)
                    fail($sformatf("TIMEOUT of channel %0d resets to %0d", c, value));
            end
        end

        // IN WINDOW
        header(0, 5);
        header(0, 7);
        header(0, 6);
        header(0, 8);
        idle(60);
        check_channel("in window", 0, '{5, 6, 7, 8}, 0, 0);
        check_state("in window", 0, 9);

        // DUPLICATE
        header(1, 10);
        header(1, 12);
        header(1, 12);
        header(1, 11);
        idle(60);
        check_channel("duplicate", 1, '{10, 11, 12}, 1, 0);

        // LATE, RESYNCHRONIZED ON THE FOURTH
        header(2, 1000);
        header(2, 1002);
        header(2, 900);
        header(2, 900);
        header(2, 900);
        check_state("late", 2, held_mask('{1002}) | 1001);
        header(2, 900);
        header(2, 901);
        idle(60);
        check_channel("late resync", 2, '{1000, 1002, 900, 901}, 3, 0);

        // LATE COUNT CLEARED BY A PACKET IN THE WINDOW
        header(3, 50);
        header(3, 40);
        header(3, 40);
        header(3, 51);
        header(3, 40);
        header(3, 40);
        header(3, 40);
        idle(60);
        check_channel("late count", 3, '{50, 51}, 5, 0);

        // RESYNC SETTING 1, AND 0 TAKEN AS 1
        write_register(16'h0002, 1);
        header(4, 300);
        header(4, 200);
        write_register(16'h0002, 0);
        header(4, 100);
        write_register(16'h0002, 4);
        idle(60);
        check_channel("resync setting", 4, '{300, 200, 100}, 0, 0);

        // AHEAD: HELD 103 SENT ON THE JUMP TO 120
        header(5, 100);
        header(5, 103);
        header(5, 120);
        idle(60);
        check_channel("jump", 5, '{100, 103}, 0, 3);
        check_state("jump", 5, held_mask('{120}) | 105);
        for (int s = 105; s < 120; s++)
            header(5, s);
        idle(80);
        expected = '{100, 103};
        void'(sequence_range(105, 120, expected));
        check_channel("jump filled", 5, expected, 0, 3);

        // AHEAD INTO THE SLOT OF A HELD PACKET (message model counterexample)
        report_delay = 2;
        header(6, 100);
        header(6, 102);
        header(6, 118);
        idle(60);
        check_channel("jump into held slot", 6, '{100, 102}, 0, 1);
        check_state("jump into held slot", 6, held_mask('{118}) | 103);
        for (int s = 103; s < 118; s++)
            header(6, s);
        idle(80);
        expected = '{100, 102};
        void'(sequence_range(103, 118, expected));
        check_channel("jump into held slot filled", 6, expected, 0, 1);
        report_delay = 12;

        // FAR AHEAD
        header(7, 0);
        header(7, 2);
        header(7, 4);
        header(7, 40);
        idle(60);
        check_channel("far ahead", 7, '{0, 2, 4}, 0, 14);
        check_state("far ahead", 7, held_mask('{40}) | 25);

        // WRAP-AROUND THROUGH 65535
        header(8, 65533);
        header(8, 65534);
        header(8, 0);
        header(8, 65535);
        header(8, 1);
        header(8, 3);
        header(8, 19);
        idle(60);
        check_channel("wrap", 8, '{65533, 65534, 65535, 0, 1, 3}, 0, 1);
        check_state("wrap", 8, held_mask('{19}) | 4);

        // TIMEOUT
        write_register(channel_address(9, 1), 2);
        header(9, 10);
        header(9, 12);
        begin
            longint start;
            start = cycle;
            while (handed[9].size() < 2 && cycle < start + 900)
                @(negedge clk);
            if (cycle - start < 240 || cycle - start > 600)
                fail($sformatf("timeout released after %0d cycles", cycle - start));
        end
        header(9, 20);
        header(9, 22);
        header(9, 23);
        header(9, 25);
        idle(1800);
        check_channel("timeout", 9, '{10, 12, 20, 22, 23, 25}, 0, 1 + 7 + 1 + 1);

        // GAP TIMER RESTARTS WHEN THE HEAD MOVES
        channel = test_channel(23);
        take_channel(channel);
        write_register(channel_address(channel, 1), 4);
        header(channel, 10);
        header(channel, 12);
        header(channel, 14);
        idle(700);
        header(channel, 11);
        begin
            longint start;
            start = cycle;
            while (handed[channel].size() < 4 && cycle < start + 1600)
                @(negedge clk);
            if (cycle - start < 700 || cycle - start > 1400)
                fail($sformatf("second gap timed out %0d cycles after the head moved", cycle - start));
        end
        check_channel("timer restart", channel, '{10, 11, 12, 14}, 0, 1);

        // SESSION RESYNCHRONIZATION
        header(10, 200);
        header(10, 202);
        header(10, 203);
        resync(10);
        idle(40);
        check_state("session resync", 10, 201);
        header(10, 500);
        idle(60);
        check_channel("session resync", 10, '{200, 202, 203, 500}, 0, 0);

        // TRUNCATED PACKETS
        truncate_keep[12 * 65536 + 60] = 0;
        truncate_keep[12 * 65536 + 62] = 1;
        header(12, 60, 2);
        header(12, 61, 2);
        header(12, 62, 3);
        header(12, 63, 1);
        idle(80);
        check_channel("truncated", 12, '{60, 61, 62, 63}, 0, 0);

        // SLOT 15 REUSED BY 31 WHILE 0 TO 15 ARE READ OUT
        header(13, 65535);
        for (int s = 1; s < 16; s++)
            header(13, s);
        ready_hold = 1'b1;
        header(13, 0);
        header(13, 31);
        idle(20);
        ready_hold = 1'b0;
        idle(60);
        expected = '{65535};
        void'(sequence_range(0, 15, expected));
        check_channel("slot reuse", 13, expected, 0, 0);
        for (int s = 16; s < 31; s++)
            header(13, s);
        idle(80);
        void'(sequence_range(16, 31, expected));
        check_channel("slot reuse filled", 13, expected, 0, 0);

        // STORED REPORT LATER THAN THE HEADER
        channel = test_channel(14);
        take_channel(channel);
        report_delay = 300;
        header(channel, 70);
        header(channel, 72);
        header(channel, 71);
        idle(100);
        if (handed[channel].size() != 0)
            fail("handover before the stored report");
        report_delay = 12;
        idle(400);
        check_channel("late report", channel, '{70, 71, 72}, 0, 0);

        // NO ROOM
        channel = test_channel(15);
        take_channel(channel);
        header(channel, 80);
        deny_room = 1'b1;
        header(channel, 81);
        deny_room = 1'b0;
        header(channel, 82);
        idle(60);
        check_channel("no room", channel, '{80}, 1, 0);
        check_state("no room", channel, held_mask('{82}) | 81);

        // LOOKUPS OTHER THAN HITS
        channel = test_channel(16);
        take_channel(channel);
        lookup(0, channel, 5);
        lookup(2, channel, 5);
        lookup(3, channel, 5);
        header(channel, 1);
        lookup(2, 0, 0);
        idle(40);
        check_channel("other lookups", channel, '{1}, 0, 0);

        // STATE READ RIGHT BEHIND A HEADER (pipeline model counterexamples)
        channel = test_channel(18);
        take_channel(channel);
        for (int offset = 0; offset < 6; offset++) begin
            int response;
            @(negedge clk);
            lookup_valid = 1'b1;
            lookup_kind = 2'd1;
            lookup_channel = channel[4:0];
            lookup_sequence = 16'(400 + offset);
            lookup_cells = 6'd1;
            @(negedge clk);
            lookup_valid = 1'b0;
            idle(offset);
            read_register(channel_address(channel, 8), response);
            if (response != 401 + offset)
                fail($sformatf("STATE read %0d cycles behind a header: 0x%08x", offset, response));
            idle(8);
        end

        // ENTRY PRIORITY, HEADER BEFORE SCAN
        // The lookup is sampled in the cycle where the scan offer fires, so both wait at entry in
        // the next cycle. The header must take it, which gives the shortest decision latency.
        channel = test_channel(22);
        take_channel(channel);
        idle(20);
        while (dut.scan_timer != 3'd7)
            @(negedge clk);
        lookup_valid = 1'b1;
        lookup_kind = 2'd1;
        lookup_channel = channel[4:0];
        lookup_sequence = 16'd7;
        lookup_cells = 6'd1;
        @(negedge clk);
        lookup_valid = 1'b0;
        idle(10);
        if (decision_latency != 5)
            fail($sformatf("header beside a scan offer decided after %0d cycles", decision_latency));

        // HEADERS MEETING A TIMER EXPIRY (DR-06)
        // The channel holds 32 behind a gap at 31 with TIMEOUT 1. Headers 31 and 33 arrive 8 cycles
        // apart at each phase of the scan visit. Either 31 fills the gap, or it is declared lost
        // and then dropped as late. Cells must come back in both cases.
        collision_channel = test_channel(19);
        take_channel(collision_channel);
        write_register(channel_address(collision_channel, 1), 1);
        for (int phase = 0; phase < 24; phase++) begin
            int drops_before;
            int lost_now;
            int drops_now;
            int scan_wait;
            handed[collision_channel].delete();
            read_register(channel_address(collision_channel, 5), lost_before);
            read_register(channel_address(collision_channel, 4), drops_before);
            resync(collision_channel);
            idle(10);
            header(collision_channel, 30);
            scan_wait = 0;
            while (!(dut.take_scan && dut.scan_channel == collision_channel[4:0]) && scan_wait < 600) begin
                @(negedge clk);
                scan_wait++;
            end
            if (scan_wait >= 600)
                fail("scan of the collision channel not seen");
            header(collision_channel, 32);
            idle(256 - 16 - 12 + phase);
            header(collision_channel, 31);
            header(collision_channel, 33);
            idle(300);
            read_register(channel_address(collision_channel, 5), lost_now);
            read_register(channel_address(collision_channel, 4), drops_now);
            if (lost_now == lost_before) begin
                if (!same(handed[collision_channel], '{30, 31, 32, 33}) || drops_now != drops_before)
                    fail($sformatf("collision phase %0d, gap filled: %p", phase, handed[collision_channel]));
            end else begin
                if (!same(handed[collision_channel], '{30, 32, 33}) || lost_now != lost_before + 1 ||
                    drops_now != drops_before + 1)
                    fail($sformatf("collision phase %0d, gap lost: %p lost %0d drops %0d", phase,
                                   handed[collision_channel], lost_now - lost_before, drops_now - drops_before));
            end
        end
        write_register(channel_address(collision_channel, 1), 64);

        // NEAR JUMP WHOSE RUN CROSSES A MULTIPLE OF 16
        // 202 to 216 are held behind the gap at 201, and 217 moves the window by one slot. The run
        // from the new head 202 reaches 217, so the head goes from 0x0ca to 0x0da.
        channel = test_channel(24);
        take_channel(channel);
        header(channel, 200);
        for (int s = 202; s <= 217; s++)
            header(channel, s);
        idle(80);
        expected = '{200};
        void'(sequence_range(202, 217, expected));
        check_channel("near jump", channel, expected, 0, 1);
        check_state("near jump", channel, 218);

        // HEADER, RESYNC AND SCAN OF ONE CHANNEL IN CONSECUTIVE ENTRIES
        // The scan finds the resync in s4 and the header in s5, and must take the newer word.
        channel = test_channel(25);
        take_channel(channel);
        header(channel, 500);
        header(channel, 502);
        idle(20);
        while (!(dut.scan_timer == 3'd5 && dut.scan_channel == channel[4:0] && !dut.scan_pending))
            @(negedge clk);
        lookup_valid = 1'b1;
        lookup_kind = 2'd1;
        lookup_channel = channel[4:0];
        lookup_sequence = 16'd503;
        lookup_cells = 6'd1;
        lookup_length = 11'd64;
        resync_valid = 1'b1;
        resync_channel = channel[4:0];
        @(negedge clk);
        lookup_valid = 1'b0;
        resync_valid = 1'b0;
        if (!dut.take_lookup)
            fail("three entries: header not taken");
        @(negedge clk);
        if (!dut.take_resync)
            fail("three entries: resync not taken next");
        @(negedge clk);
        if (!(dut.take_scan && dut.scan_channel == channel[4:0]))
            fail("three entries: scan not taken next");
        idle(80);
        check_channel("three entries", channel, '{500, 502, 503}, 0, 0);
        check_state("three entries", channel, 501);

        // HEADER ONE AND TWO ENTRIES BEHIND AN EXPIRING SCAN
        // The expiry moves the head from 31 to 33, and 34 must take the slot after the new head
        // through the forwarded word (s4 one entry behind, s5 two entries behind).
        for (int behind = 1; behind <= 2; behind++) begin
            channel = test_channel(25 + behind);
            take_channel(channel);
            write_register(channel_address(channel, 1), 1);
            header(channel, 30);
            header(channel, 32);
            while (!(dut.take_scan && dut.scan_channel == channel[4:0]))
                @(negedge clk);
            repeat (behind - 1)
                @(negedge clk);
            lookup_valid = 1'b1;
            lookup_kind = 2'd1;
            lookup_channel = channel[4:0];
            lookup_sequence = 16'd34;
            lookup_cells = 6'd1;
            lookup_length = 11'd64;
            @(negedge clk);
            lookup_valid = 1'b0;
            if (!dut.take_lookup)
                fail($sformatf("header %0d behind a scan: not taken", behind));
            idle(6);
            header(channel, 33);
            idle(80);
            check_channel($sformatf("header %0d behind a scan", behind), channel, '{30, 32, 33, 34}, 0, 1);
            check_state($sformatf("header %0d behind a scan", behind), channel, 35);
            write_register(channel_address(channel, 1), 64);
        end

        // STATE READ TWO ENTRIES BEHIND A MISS THAT CARRIES THE SAME CHANNEL
        // A lookup other than a hit writes nothing back, so the read must not take a forwarded word.
        channel = test_channel(28);
        take_channel(channel);
        header(channel, 600);
        idle(20);
        while (!(dut.scan_timer == 3'd1 && !dut.scan_pending))
            @(negedge clk);
        lookup_valid = 1'b1;
        lookup_kind = 2'd0;
        lookup_channel = channel[4:0];
        lookup_sequence = 16'd9;
        lookup_cells = 6'd1;
        lookup_length = 11'd64;
        @(negedge clk);
        lookup_valid = 1'b0;
        if (!dut.take_lookup)
            fail("read behind a miss: miss not taken");
        @(negedge clk);
        fork
            begin
                @(negedge clk);
                #1;
                if (!(dut.take_state_read && dut.state_read_target == channel[4:0] && dut.s2_valid &&
                      dut.s2_kind == 3'd0 && dut.s2_channel == channel[4:0]))
                    fail("read behind a miss: read not taken two entries behind");
            end
        join_none
        read_register(channel_address(channel, 8), value);
        if (value != 601)
            fail($sformatf("read behind a miss: STATE 0x%08x, expected 0x00000259", value));

        // RANDOM HANDOVER STALLS, TWO CHANNELS INTERLEAVED
        channel = test_channel(20);
        take_channel(channel);
        take_channel(test_channel(21));
        ready_random = 1'b1;
        for (int s = 0; s < 40; s++) begin
            header(channel, 1000 + ((s % 4 == 1) ? s + 1 : (s % 4 == 2) ? s - 1 : s), 1 + s % 3);
            header(test_channel(21), 2000 + 39 - s);
        end
        idle(200);
        expected.delete();
        void'(sequence_range(1000, 1039, expected));
        check_channel("interleaved", channel, expected, 0, 0);
        ready_random = 1'b0;

        // LONG RELEASE AHEAD OF IN-ORDER HEADERS, SLOW QUEUE UNIT (DR-06)
        // The queue unit takes one handover in 4 cycles. 101 fills the gap in front of 102 to 116
        // and releases 16 packets at once, and 117 to 136 follow at the minimum header spacing of
        // 6 cycles while that release is still being read out.
        header(11, 100);
        for (int s = 102; s <= 116; s++)
            header(11, s);
        idle(40);
        ready_period = 4;
        header(11, 101);
        for (int s = 117; s <= 136; s++) begin
            @(negedge clk);
            lookup_valid = 1'b1;
            lookup_kind = 2'd1;
            lookup_channel = 5'd11;
            lookup_sequence = 16'(s);
            lookup_cells = 6'd1;
            lookup_length = 11'd64;
            @(negedge clk);
            lookup_valid = 1'b0;
            idle(4);
        end
        idle(300);
        ready_period = 0;
        expected = '{100};
        void'(sequence_range(101, 136, expected));
        check_channel("long release, slow queue unit", 11, expected, 0, 0);
        check_state("long release, slow queue unit", 11, 137);
        $display("ordered descriptor queue peak %0d of 16 entries", order_peak);

        // LONG RELEASES BACK TO BACK, HEADERS EVERY 6 CYCLES, SLOW QUEUE UNIT
        // The queue unit takes one handover in long_period cycles (16 handovers took 70 cycles at
        // the top level, so 5 is used). The stream channel gets in-order headers at the minimum
        // spacing while channels 30 and 31 each release 15 packets at once, through the timeout scan
        // or a header that fills the gap. The resynchronization releases three more channels as
        // well, and would drop about two thirds of the headers if it did not wait for the queue to
        // drain.
        void'($value$plusargs("long_period=%d", long_period));
        begin
            int stream_sequence;
            int stream_headers;
            int drops_before[32];
            bit scan_seen;

            // timeout scan
            foreach (long_channels[k]) begin
                forget_channel(long_channels[k]);
                hold_fifteen(long_channels[k], 200);
            end
            stream_channel = test_channel(29);
            take_channel(stream_channel);
            read_register(channel_address(stream_channel, 4), drops_before[stream_channel]);
            idle(40);
            order_peak = 0;
            ready_period = long_period;
            scan_seen = 1'b0;
            stream_headers = 0;
            fork
                begin
                    int after;
                    after = 0;
                    while (after < 50 && stream_headers < 200) begin
                        quick_header(stream_channel, 3000 + stream_headers);
                        stream_headers++;
                        if (scan_seen)
                            after++;
                    end
                end
                begin
                    write_register(channel_address(OFDM_CHANNEL, 1), 1);
                    write_register(channel_address(OFDM_CHANNEL + 1, 1), 1);
                    while (!(dut.take_scan && dut.scan_channel == 5'(OFDM_CHANNEL + 1)))
                        @(negedge clk);
                    scan_seen = 1'b1;
                end
            join
            idle(200 + 100 * long_period);
            ready_period = 0;
            $display("long releases, timeout scan: queue peak %0d of 16 entries, handover every %0d cycles",
                     order_peak, long_period);
            expected = '{200};
            void'(sequence_range(202, 216, expected));
            check_channel("long releases, timeout scan", OFDM_CHANNEL, expected, 0, 1);
            check_channel("long releases, timeout scan", OFDM_CHANNEL + 1, expected, 0, 1);
            resync(stream_channel);
            idle(40);
            check_stored("long releases, timeout scan", stream_channel, stream_headers, drops_before[stream_channel]);
            write_register(channel_address(OFDM_CHANNEL, 1), 64);
            write_register(channel_address(OFDM_CHANNEL + 1, 1), 64);
            resync(OFDM_CHANNEL);
            resync(OFDM_CHANNEL + 1);
            idle(40);

            // resynchronization
            foreach (long_channels[k]) begin
                forget_channel(long_channels[k]);
                hold_fifteen(long_channels[k], 600);
            end
            for (int k = 26; k <= 28; k++) begin
                take_channel(test_channel(k));
                read_register(channel_address(test_channel(k), 4), drops_before[test_channel(k)]);
                hold_fifteen(test_channel(k), 600);
            end
            forget_channel(stream_channel);
            read_register(channel_address(stream_channel, 4), drops_before[stream_channel]);
            idle(40);
            order_peak = 0;
            ready_period = long_period;
            stream_headers = 0;
            fork
                begin
                    for (stream_headers = 0; stream_headers < 60; stream_headers++)
                        quick_header(stream_channel, 4000 + stream_headers);
                end
                begin
                    idle(30);
                    resync(OFDM_CHANNEL);
                    resync(OFDM_CHANNEL + 1);
                    for (int k = 26; k <= 28; k++)
                        resync(test_channel(k));
                end
            join
            idle(200 + 100 * long_period);
            ready_period = 0;
            $display("long releases, resynchronization: queue peak %0d of 16 entries, handover every %0d cycles",
                     order_peak, long_period);
            expected = '{600};
            void'(sequence_range(602, 616, expected));
            check_channel("long releases, resynchronization", OFDM_CHANNEL, expected, 0, 1);
            check_channel("long releases, resynchronization", OFDM_CHANNEL + 1, expected, 0, 1);
            resync(stream_channel);
            idle(40);
            check_stored("long releases, resynchronization", stream_channel, 60, drops_before[stream_channel]);
            for (int k = 26; k <= 28; k++)
                check_stored("long releases, resynchronization", test_channel(k), 16, drops_before[test_channel(k)]);
            read_register(channel_address(stream_channel, 4), value);
            if (long_period <= 5 && value - drops_before[stream_channel] > 30)
                fail($sformatf("long releases, resynchronization: %0d of 60 headers dropped",
                               value - drops_before[stream_channel]));

            // gap fills by headers alone, then in-order headers on both channels
            foreach (long_channels[k]) begin
                forget_channel(long_channels[k]);
                hold_fifteen(long_channels[k], 800);
                read_register(channel_address(long_channels[k], 4), drops_before[long_channels[k]]);
            end
            idle(40);
            order_peak = 0;
            ready_period = long_period;
            quick_header(OFDM_CHANNEL, 801);
            quick_header(OFDM_CHANNEL + 1, 801);
            for (int s = 817; s < 847; s++) begin
                quick_header(OFDM_CHANNEL, s);
                quick_header(OFDM_CHANNEL + 1, s);
            end
            idle(200 + 100 * long_period);
            ready_period = 0;
            $display("long releases, gap fills: queue peak %0d of 16 entries, handover every %0d cycles",
                     order_peak, long_period);
            resync(OFDM_CHANNEL);
            resync(OFDM_CHANNEL + 1);
            idle(100);
            foreach (long_channels[k])
                check_stored("long releases, gap fills", long_channels[k], 16 + 1 + 30, drops_before[long_channels[k]]);
        end

        // DRAIN
        for (int c = 0; c < 32; c++)
            if (channel_exists(c))
                resync(c);
        idle(400);
        if (free_list.size() != CELLS)
            fail($sformatf("%0d cells not returned", CELLS - free_list.size()));
        if (report_first.size() != 0 || dut.order_count != 0 || dut.consume_active || handover_valid)
            fail("descriptor path not empty at the end");
        if (decision_expect_kind.size() != 0)
            fail("lookups without a decision");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule

`default_nettype wire
