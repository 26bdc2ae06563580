// Unit testbench of the buffer manager: stores, drops, commands, read-back, frees and accounting.
`timescale 1ns/1ps
`default_nettype none

module dsrx_bufmgr_tb;

    parameter int NUM_CHANNELS = 24;

    localparam int SCQ_CHANNELS  = NUM_CHANNELS - 2;  // channels 0 to NUM_CHANNELS-3
    localparam int OFDM_CHANNEL  = 30;                 // first of the OFDM channels 30 and 31
    localparam int QUOTA_DEFAULT = 10;
    localparam int QUOTA_PAD     = QUOTA_DEFAULT * (32 - NUM_CHANNELS);

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;

    logic        payload_valid = 1'b0;
    logic [63:0] payload_data = '0;
    logic [3:0]  payload_bytes = '0;
    logic        payload_last = 1'b0;
    logic        payload_short = 1'b0;
    logic        room_query = 1'b0;
    logic [4:0]  room_channel = '0;
    logic [5:0]  room_cells = '0;
    wire         room_ok;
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
    wire         command_valid;
    wire [63:0]  command_data;
    logic        free_valid = 1'b0;
    wire         free_ready;
    logic [4:0]  free_channel = '0;
    logic [8:0]  free_first = '0;
    logic [8:0]  free_last = '0;
    logic [5:0]  free_count = '0;
    logic        link_read_valid = 1'b0;
    wire         link_read_ready;
    logic [8:0]  link_read_cell = '0;
    wire         link_read_data_valid;
    wire [15:0]  link_read_data;
    logic        link_append_valid = 1'b0;
    wire         link_append_ready;
    logic [8:0]  link_append_cell = '0;
    logic [8:0]  link_append_next = '0;
    logic        read_request = 1'b0;
    wire [1:0]   read_ready;
    logic [1:0]  read_tag = '0;
    logic [8:0]  read_cell = '0;
    logic [2:0]  read_word = '0;
    wire         read_data_valid;
    wire [1:0]   read_data_tag;
    wire [63:0]  read_data;
    logic        register_write = 1'b0;
    logic        register_read = 1'b0;
    logic [15:0] register_address = '0;
    logic [31:0] register_write_data = '0;
    wire         register_ack;
    wire [31:0]  register_read_data;

    logic        scan_en = 1'b0;

    dsrx_bufmgr #(.NUM_CHANNELS(NUM_CHANNELS)) dut (.*);

    always #4 clk = ~clk;

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $time, text);
    endtask

    initial begin
        #20_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ------------------------------------------------------------------
    // PACKET MODEL
    // ------------------------------------------------------------------

    typedef struct {
        int          kind;      // 0 drop, 1 store, 2 configuration
        int          channel;
        bit          mpt;
        int          stated;
        int          delivered;
        int          seed;
    } packet_t;

    function automatic byte payload_byte(input int seed, input int position);
        int value;
        value = seed * 131 + position * 7 + (position >> 3) * 13;
        return byte'(value ^ (value >> 5));
    endfunction

    function automatic int cells_for(input bit mpt, input int bytes);
        if (mpt) begin
            return 3 * (bytes / 188) + ((bytes % 188) + 63) / 64;
        end
        return (bytes + 63) / 64;
    endfunction

    function automatic int stored_words(input bit mpt, input int bytes);
        if (mpt) begin
            return 24 * (bytes / 188) + ((bytes % 188) + 7) / 8;
        end
        return (bytes + 7) / 8;
    endfunction

    // stored word n of a packet and its valid byte count
    function automatic logic [63:0] expected_word(input packet_t packet, input int n, output int valid);
        logic [63:0] word;
        int ts;
        int j;
        int start;
        int limit;
        word  = '0;
        valid = 0;
        if (packet.mpt) begin
            ts    = n / 24;
            j     = n % 24;
            start = 188 * ts + 8 * j;
            limit = (j == 23) ? 4 : 8;
            for (int lane = 0; lane < limit; lane++) begin
                if (start + lane < packet.delivered) begin
                    word[8*lane +: 8] = payload_byte(packet.seed, start + lane);
                    valid++;
                end
            end
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                if (8 * n + lane < packet.delivered) begin
                    word[8*lane +: 8] = payload_byte(packet.seed, 8 * n + lane);
                    valid++;
                end
            end
        end
        return word;
    endfunction

    // ------------------------------------------------------------------
    // DRIVERS
    // ------------------------------------------------------------------

    task automatic send_decision(input packet_t packet);
        @(negedge clk);
        decision_valid   <= 1'b1;
        decision_kind    <= packet.kind[1:0];
        decision_channel <= packet.channel[4:0];
        decision_cells   <= packet.mpt ? 6'(3 * (packet.stated / 188)) : 6'((packet.stated + 63) / 64);
        decision_mpt     <= packet.mpt;
        @(negedge clk);
        decision_valid <= 1'b0;
    endtask

    task automatic send_payload(input packet_t packet);
        int words;
        words = (packet.delivered == 0) ? 1 : (packet.delivered + 7) / 8;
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
            @(negedge clk);
            payload_valid <= 1'b1;
            payload_data  <= data;
            payload_bytes <= 4'(count);
            payload_last  <= (w == words - 1);
            payload_short <= (w == words - 1) && (packet.delivered < packet.stated);
        end
        @(negedge clk);
        payload_valid <= 1'b0;
        payload_last  <= 1'b0;
        payload_short <= 1'b0;
    endtask

    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] value, output bit acked);
        @(negedge clk);
        register_write      <= write;
        register_read       <= !write;
        register_address    <= address;
        register_write_data <= data;
        @(negedge clk);
        register_write <= 1'b0;
        register_read  <= 1'b0;
        value = '0;
        acked = 1'b0;
        for (int t = 0; t < 8; t++) begin
            @(negedge clk);
            if (register_ack && !acked) begin
                acked = 1'b1;
                value = register_read_data;
            end
        end
    endtask

    function automatic int register_value(input logic [31:0] value);
        return int'(value);
    endfunction

    task automatic read_register(input logic [15:0] address, output int value);
        logic [31:0] data;
        bit acked;
        register_access(1'b0, address, '0, data, acked);
        if (!acked) begin
            fail($sformatf("no answer at register %h", address));
        end
        value = int'(data);
    endtask

    task automatic check_absent(input logic [15:0] address);
        logic [31:0] data;
        bit acked;
        register_access(1'b0, address, '0, data, acked);
        if (acked) fail($sformatf("answered at register %h of a channel that does not exist", address));
    endtask

    function automatic bit channel_exists(input int channel);
        return (channel < SCQ_CHANNELS) || (channel >= OFDM_CHANNEL);
    endfunction

    // ------------------------------------------------------------------
    // READ-BACK AND FREE
    // ------------------------------------------------------------------

    typedef struct {
        packet_t packet;
        int      first;
        int      last;
        int      length;
        bit      truncated;
    } report_t;

    report_t reports[$];
    packet_t stores_sent[$];

    // stored reports come in store order
    always @(negedge clk) begin
        if (stored_valid) begin
            report_t report;
            if (stores_sent.size() == 0) begin
                fail("stored report without a store decision");
            end else begin
                report.packet    = stores_sent.pop_front();
                report.first     = stored_first;
                report.last      = stored_last;
                report.length    = stored_length;
                report.truncated = stored_truncated;
                reports.push_back(report);
            end
        end
    end

    // configuration commands
    logic [63:0] commands_expected[$];
    logic [63:0] full_case_commands[$];
    always @(negedge clk) begin
        if (command_valid && full_case) begin
            full_case_commands.push_back(command_data);
        end else if (command_valid) begin
            if (commands_expected.size() == 0) begin
                fail("unexpected command");
            end else if (commands_expected.pop_front() !== command_data) begin
                fail("command word differs");
            end
        end
    end

    semaphore link_port = new(1);
    semaphore read_port = new(1);

    task automatic read_link(input int cell_number, output logic [15:0] value);
        link_port.get(1);
        @(negedge clk);
        link_read_valid <= 1'b1;
        link_read_cell  <= 9'(cell_number);
        #1;
        while (!link_read_ready) begin @(negedge clk); #1; end
        @(negedge clk);
        link_read_valid <= 1'b0;
        if ($test$plusargs("trace")) $display("%0t link read %0d accepted", $time, cell_number);
        do @(negedge clk); while (!link_read_data_valid);
        value = link_read_data;
        link_port.put(1);
    endtask

    task automatic read_bank(input int tag, input int cell_number, input int word, output logic [63:0] value);
        read_port.get(1);
        @(negedge clk);
        read_request <= 1'b1;
        read_tag     <= 2'(tag);
        read_cell    <= 9'(cell_number);
        read_word    <= 3'(word);
        #1;
        while (!read_ready[tag]) begin @(negedge clk); #1; end
        @(negedge clk);
        read_request <= 1'b0;
        read_port.put(1);
        if ($test$plusargs("trace")) $display("%0t read tag %0d cell %0d word %0d accepted", $time, tag, cell_number, word);
        do @(negedge clk); while (!(read_data_valid && read_data_tag == tag));
        value = read_data;
    endtask

    task automatic free_chain(input int channel, input int first, input int last, input int count);
        @(negedge clk);
        free_valid   <= 1'b1;
        free_channel <= 5'(channel);
        free_first   <= 9'(first);
        free_last    <= 9'(last);
        free_count   <= 6'(count);
        #1;
        while (!free_ready) begin @(negedge clk); #1; end
        @(negedge clk);
        free_valid <= 1'b0;
    endtask

    int cells_checked = 0;
    int words_checked = 0;
    bit cell_seen[384];

    task automatic check_packet(input report_t report, input int tag, input bit one_by_one);
        packet_t packet;
        int expect_cells;
        int expect_words;
        int cell_number;
        int chain[$];
        packet       = report.packet;
        expect_cells = cells_for(packet.mpt, packet.delivered);
        expect_words = stored_words(packet.mpt, packet.delivered);

        if (report.length != packet.delivered) begin
            fail($sformatf("stored length %0d, expected %0d", report.length, packet.delivered));
        end
        if (report.truncated != (packet.delivered < packet.stated)) begin
            fail("truncated flag differs");
        end
        if ($test$plusargs("verbose")) begin
            $display("%0t check channel %0d first %0d last %0d length %0d cells %0d", $time, packet.channel,
                     report.first, report.last, report.length, expect_cells);
        end
        if (expect_cells == 0) begin
            return;
        end

        cell_number = report.first;
        for (int index = 0; index < expect_cells; index++) begin
            logic [15:0] link;
            int cell_bytes;
            chain.push_back(cell_number);
            if (cell_seen[cell_number]) begin
                fail($sformatf("cell_number %0d is in two chains", cell_number));
            end
            cell_seen[cell_number] = 1'b1;
            read_link(cell_number, link);
            cell_bytes = 0;
            for (int word = 0; word < 8; word++) begin
                int n;
                int valid;
                logic [63:0] expected;
                logic [63:0] value;
                n = 8 * index + word;
                if (n < expect_words) begin
                    expected = expected_word(packet, n, valid);
                    cell_bytes += valid;
                    read_bank(tag, cell_number, word, value);
                    words_checked++;
                    if (value !== expected) begin
                        fail($sformatf("cell_number %0d word %0d: %h, expected %h", cell_number, word, value, expected));
                    end
                end
            end
            if (link[5:0] != 6'(cell_bytes - 1)) begin
                fail($sformatf("cell_number %0d byte count %0d, expected %0d", cell_number, link[5:0] + 1, cell_bytes));
            end
            if (link[6] != (index == expect_cells - 1)) begin
                fail($sformatf("cell_number %0d last flag %0d", cell_number, link[6]));
            end
            cells_checked++;
            if (index < expect_cells - 1) begin
                cell_number = link[15:7];
            end
        end
        if (cell_number != report.last) begin
            fail($sformatf("chain ends at %0d, report says %0d", cell_number, report.last));
        end

        if (one_by_one) begin
            foreach (chain[index]) begin
                cell_seen[chain[index]] = 1'b0;
                free_chain(packet.channel, chain[index], chain[index], 1);
            end
        end else begin
            foreach (chain[index]) cell_seen[chain[index]] = 1'b0;
            free_chain(packet.channel, report.first, report.last, chain.size());
        end
    endtask

    // ------------------------------------------------------------------
    // STIMULUS
    // ------------------------------------------------------------------

    int held_model[32];

    function automatic int reserve_of(input packet_t packet);
        return packet.mpt ? 3 * (packet.stated / 188) : (packet.stated + 63) / 64;
    endfunction

    function automatic int total_held();
        int sum;
        sum = 0;
        foreach (held_model[index]) sum += held_model[index];
        return sum;
    endfunction

    task automatic send_packet(input packet_t packet, input int decision_delay);
        if (packet.kind == 1) begin
            stores_sent.push_back(packet);
            held_model[packet.channel] += packet.mpt ? 3 * (packet.stated / 188) : (packet.stated + 63) / 64;
        end
        if (packet.kind == 2) begin
            for (int w = 0; w < packet.delivered / 8; w++) begin
                logic [63:0] data;
                for (int lane = 0; lane < 8; lane++) data[8*lane +: 8] = payload_byte(packet.seed, 8 * w + lane);
                commands_expected.push_back(data);
            end
        end
        fork
            begin
                repeat (decision_delay) @(negedge clk);
                send_decision(packet);
            end
            send_payload(packet);
        join
        repeat (8) @(negedge clk);
    endtask

    function automatic packet_t make_packet(input int kind, input int channel, input bit mpt,
                                            input int stated, input int delivered, input int seed);
        packet_t packet;
        packet.kind      = kind;
        packet.channel   = channel;
        packet.mpt       = mpt;
        packet.stated    = stated;
        packet.delivered = delivered;
        packet.seed      = seed;
        return packet;
    endfunction

    int packet_seed = 1;
    int stored_cells_total = 0;

    // one round of traffic, read back and freed as reports arrive
    // Frames at line rate: payload words back to back, at least 5 idle cycles for the header
    // beats and 8 cycles per frame. Each decision comes 13 cycles after its header and reaches the
    // writer through the decision FIFO a cycle later, the latest that the reorder unit allows.
    int cycle = 0;
    always @(negedge clk) cycle++;

    int      decision_due[$];
    packet_t decision_plan[$];

    initial forever begin
        while (decision_plan.size() == 0) @(negedge clk);
        while (cycle + 1 < decision_due[0]) @(negedge clk);
        void'(decision_due.pop_front());
        send_decision(decision_plan.pop_front());
    end

    packet_t line_queue[$];
    bit      line_busy = 1'b0;

    initial forever begin
        packet_t packet;
        int words;
        while (line_queue.size() == 0) @(negedge clk);
        line_busy = 1'b1;
        packet = line_queue.pop_front();
        begin
            words = (packet.delivered == 0) ? 1 : (packet.delivered + 7) / 8;
            if (packet.kind == 1) begin
                while (total_held() + reserve_of(packet) > 384) @(negedge clk);
                stores_sent.push_back(packet);
                held_model[packet.channel] += reserve_of(packet);
            end
            if (packet.kind == 2) begin
                for (int w = 0; w < packet.delivered / 8; w++) begin
                    logic [63:0] data;
                    for (int lane = 0; lane < 8; lane++) begin
                        data[8*lane +: 8] = payload_byte(packet.seed, 8 * w + lane);
                    end
                    commands_expected.push_back(data);
                end
            end
            decision_due.push_back(cycle + 13);
            decision_plan.push_back(packet);
            send_payload(packet);
            repeat ((words < 4) ? 7 - words : 4) @(negedge clk);
        end
        line_busy = 1'b0;
    end

    // FIFO OVERFLOW
    // Neither FIFO counts a push that finds it full, and the word or decision is lost. Every
    // such push fails the bench, and the first four of each FIFO are printed.
    int payload_refused = 0;
    int decision_refused = 0;
    bit full_case = 1'b0;                   // pushes into the full payload FIFO are the case's own
    int full_case_refused = 0;

    always @(posedge clk) begin
        if (reset_n === 1'b1) begin
            if (full_case) begin
                if (dut.u_payload_fifo.push && dut.u_payload_fifo.stored == dut.u_payload_fifo.DEPTH) full_case_refused++;
            end else assert (!(dut.u_payload_fifo.push && dut.u_payload_fifo.stored == dut.u_payload_fifo.DEPTH))
            else begin
                payload_refused++;
                if (payload_refused <= 4) fail($sformatf("payload FIFO: push while full (%0d words stored), word lost",
                                                         dut.u_payload_fifo.stored));
                else errors++;
            end
            assert (!(dut.u_decision_fifo.push && dut.u_decision_fifo.stored == dut.u_decision_fifo.DEPTH))
            else begin
                decision_refused++;
                if (decision_refused <= 4) fail($sformatf("decision FIFO: push while full (%0d decisions stored), decision lost",
                                                          dut.u_decision_fifo.stored));
                else errors++;
            end
        end
    end

    // Printed however the run ends, so that the overflow cases can count their margin, and ahead
    // of the verdict when the run reaches it.
    bit refused_printed = 1'b0;

    function automatic void print_refused();
        if (!refused_printed) begin
            $display("REFUSED payload_fifo %0d", payload_refused);
            $display("REFUSED decision_fifo %0d", decision_refused);
        end
        refused_printed = 1'b1;
    endfunction

    final print_refused();

    // PAYLOAD FIFO MODEL
    // The FIFO holds its storage depth and one word in its output register. A push that finds
    // both full is refused, also in a cycle that pops, and the word is lost. The model follows
    // the FIFO's pushes and pops, and every word that leaves must be the model's next one.
    localparam bit PUSH_INTO_FULL_WHILE_POPPING = 1'b0;

    logic [69:0] payload_model[$];
    logic [69:0] payload_model_refused[$];
    int          payload_capacity;
    int          full_push_pop = 0;         // pushes that met a full FIFO in a popping cycle

    int model_messages = 0;

    task automatic model_fail(input string text);
        model_messages++;
        if (model_messages <= 10) fail(text);
        else errors++;
    endtask

    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            payload_model.delete();
        end else begin
            automatic bit popped = dut.u_payload_fifo.pop && dut.u_payload_fifo.out_valid;
            automatic bit full   = payload_model.size() == payload_capacity;
            if (popped) begin
                if (payload_model.size() == 0) model_fail("payload FIFO: a word left that the model does not hold");
                else if (dut.u_payload_fifo.out_data !== payload_model.pop_front())
                    model_fail("payload FIFO: the word that left is not the oldest one held");
            end
            if (dut.u_payload_fifo.push) begin
                if (full && popped) full_push_pop++;
                if (full && !(popped && PUSH_INTO_FULL_WHILE_POPPING))
                    payload_model_refused.push_back(dut.u_payload_fifo.push_data);
                else
                    payload_model.push_back(dut.u_payload_fifo.push_data);
            end
        end
    end

    always @(negedge clk) begin
        if (reset_n === 1'b1 && int'(dut.payload_level) != payload_model.size())
            model_fail($sformatf("payload FIFO: level %0d, the model holds %0d words", dut.payload_level,
                                 payload_model.size()));
    end

    int payload_peak = 0;
    always @(negedge clk) begin
        if (int'(dut.payload_level) > payload_peak) payload_peak = int'(dut.payload_level);
    end

    task automatic run_round(input int round, input int count, input bit concurrent, input bit line_rate = 1'b0);
        packet_t list[$];
        int done;
        for (int index = 0; index < count; index++) begin
            int choice;
            int channel;
            int ts;
            packet_t packet;
            choice = (index * 7 + round * 3) % 10;
            if (choice < 5) begin
                ts      = 1 + (index + round) % 7;
                channel = (index * 5 + round) % SCQ_CHANNELS;
                packet  = make_packet(1, channel, 1'b1, 188 * ts, 188 * ts, packet_seed++);
                if (index % 9 == 4) packet.delivered = 188 * ts - 1 - (index * 37) % 180;
                if (index % 11 == 6) packet.delivered = 188 * (ts - 1) + 4 + (index % 3);
            end else if (choice < 8) begin
                channel = OFDM_CHANNEL + index % 2;
                packet  = make_packet(1, channel, 1'b0, 1 + (index * 173 + round * 61) % 1472, 0, packet_seed++);
                packet.delivered = packet.stated;
                if (index % 7 == 3) packet.delivered = packet.stated / 2;
                if (index % 13 == 5) packet.delivered = 0;
            end else if (choice == 8) begin
                packet = make_packet(0, 3, 1'b1, 376, 376, packet_seed++);
            end else begin
                packet = make_packet(2, 0, 1'b0, 8 * (1 + index % 5) + index % 3, 0, packet_seed++);
                packet.delivered = packet.stated;
            end
            list.push_back(packet);
        end

        done = 0;
        fork
            begin
                foreach (list[index]) begin
                    if (line_rate) begin
                        line_queue.push_back(list[index]);
                        continue;
                    end
                    if (list[index].kind == 1) begin
                        while (total_held() + reserve_of(list[index]) > 384) @(negedge clk);
                    end
                    send_packet(list[index], (index % 4 == 1) ? 12 : 0);
                end
                while ((line_queue.size() != 0) || line_busy || (decision_plan.size() != 0)) @(negedge clk);
            end
            begin
                int expected_reports;
                expected_reports = 0;
                foreach (list[index]) if (list[index].kind == 1) expected_reports++;
                if (!concurrent) begin
                    while (reports.size() != expected_reports) @(negedge clk);
                end
                for (int index = 0; index < expected_reports; index++) begin
                    report_t report;
                    while (reports.size() == 0) @(negedge clk);
                    report = reports.pop_front();
                    stored_cells_total += cells_for(report.packet.mpt, report.packet.delivered);
                    check_packet(report, index % 2, index % 3 == 0);
                    held_model[report.packet.channel] -= report.packet.mpt ? 3 * (report.packet.stated / 188)
                                                                           : (report.packet.stated + 63) / 64;
                end
            end
        join
    endtask

    // room check against the admission rule
    task automatic check_room(input int channel, input int cells, input bit expected);
        @(negedge clk);
        room_query   <= 1'b1;
        room_channel <= 5'(channel);
        room_cells   <= 6'(cells);
        @(negedge clk);
        room_query <= 1'b0;
        if (room_ok !== expected) begin
            fail($sformatf("room_ok %0d for channel %0d, %0d cells, expected %0d", room_ok, channel, cells, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // ROOM RACE
    // ------------------------------------------------------------------

    // With every quota at 0, channel 30 holds all but one cell. Two one-cell store decisions
    // whose room queries are SPACING cycles apart follow, then a 1,472-byte packet and ten more
    // one-cell packets, as the reorder unit sends them: room_ok one cycle after the query and the
    // decision one cycle after that. Only the first packet fits.
    localparam int RACE_CHANNEL = OFDM_CHANNEL;
    localparam int RACE_FILL_CELLS = 383;

    bit race_armed = 1'b0;
    bit race_wrapped;
    bit race_negative;
    int race_spacing;

    always @(posedge clk) begin
        if (race_armed && reset_n === 1'b1) begin
            if (int'(dut.free_cells) > 384 && !race_wrapped) begin
                race_wrapped = 1'b1;
                fail($sformatf("room race, spacing %0d: free cells wrapped to %0d", race_spacing, dut.free_cells));
            end
            if ($signed(dut.shared_cells) < 0 && !race_negative) begin
                race_negative = 1'b1;
                fail($sformatf("room race, spacing %0d: shared pool fell to %0d", race_spacing,
                               $signed(dut.shared_cells)));
            end
        end
    end

    task automatic wait_reports(input int count, input int limit, input string what);
        int waited;
        waited = 0;
        while (reports.size() < count && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (reports.size() < count) begin
            fail($sformatf("%s: %0d of %0d stored reports within %0d cycles", what, reports.size(), count, limit));
        end
    endtask

    // A fresh block, so that a trial that failed leaves nothing behind.
    task automatic restart_block();
        @(negedge clk);
        reset_n = 1'b0;
        repeat (4) @(negedge clk);
        reports.delete();
        stores_sent.delete();
        foreach (held_model[index]) held_model[index] = 0;
        foreach (cell_seen[index]) cell_seen[index] = 1'b0;
        reset_n = 1'b1;
        repeat (4) @(negedge clk);
    endtask

    task automatic race_trial(input int spacing);
        logic [31:0] data;
        bit acked;
        int value;
        int fill_count;
        int query_at[$];
        int cells[$];
        packet_t frames[$];
        bit admitted[$];
        int word_frame[int];
        int word_index[int];
        int last;
        int stores;

        restart_block();
        race_spacing  = spacing;
        race_wrapped  = 1'b0;
        race_negative = 1'b0;
        race_armed    = 1'b1;
        for (int channel = 0; channel < 32; channel++) begin
            if (channel_exists(channel)) register_access(1'b1, 16'(16'h1000 + 16 * channel), 32'd0, data, acked);
        end
        repeat (6) @(negedge clk);

        // channel 30 takes all but one cell
        fill_count = 0;
        for (int cells_left = RACE_FILL_CELLS; cells_left > 0; cells_left -= 23) begin
            int bytes;
            bytes = (cells_left >= 23) ? 1472 : 64 * cells_left;
            send_packet(make_packet(1, RACE_CHANNEL, 1'b0, bytes, bytes, packet_seed++), 0);
            fill_count++;
        end
        wait_reports(fill_count, 2000, $sformatf("room race, spacing %0d, fill", spacing));
        read_register(16'h0001, value);
        if (value != 384 - RACE_FILL_CELLS) begin
            fail($sformatf("room race, spacing %0d: FREE %0d after the fill, expected %0d", spacing, value,
                           384 - RACE_FILL_CELLS));
        end

        // queries: two one-cell packets, a 1,514-byte frame 6 cycles on, then ten 43-byte frames
        // after its 190 beats
        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
        query_at.push_back(0);
        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
        query_at.push_back(spacing);
        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1472, 1472, packet_seed++));
        query_at.push_back(spacing + 6);
        for (int k = 0; k < 10; k++) begin
            frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
            query_at.push_back(spacing + 6 + 190 + 6 * k);
        end
        foreach (frames[i]) begin
            int words;
            words = (frames[i].delivered + 7) / 8;
            for (int w = 0; w < words; w++) begin
                word_frame[query_at[i] + 1 + w] = i;
                word_index[query_at[i] + 1 + w] = w;
            end
            admitted.push_back(1'b0);
        end

        // one cycle at a time: query, answer, decision and payload words
        last = query_at[query_at.size() - 1] + 2;
        stores = 0;
        for (int t = 0; t <= last; t++) begin
            @(negedge clk);
            room_query     <= 1'b0;
            decision_valid <= 1'b0;
            payload_valid  <= 1'b0;
            payload_last   <= 1'b0;
            payload_short  <= 1'b0;
            foreach (frames[i]) begin
                if (query_at[i] == t) begin
                    room_query   <= 1'b1;
                    room_channel <= 5'(RACE_CHANNEL);
                    room_cells   <= 6'((frames[i].stated + 63) / 64);
                end
                if (query_at[i] + 1 == t) begin
                    admitted[i] = room_ok;
                end
                if (query_at[i] + 2 == t) begin
                    if (!admitted[i]) frames[i].kind = 0;
                    if (admitted[i]) begin
                        stores_sent.push_back(frames[i]);
                        held_model[RACE_CHANNEL] += reserve_of(frames[i]);
                        stores++;
                    end
                    decision_valid   <= 1'b1;
                    decision_kind    <= 2'(frames[i].kind);
                    decision_channel <= 5'(RACE_CHANNEL);
                    decision_cells   <= 6'((frames[i].stated + 63) / 64);
                    decision_mpt     <= 1'b0;
                end
            end
            if (word_frame.exists(t)) begin
                packet_t packet;
                logic [63:0] word;
                int count;
                packet = frames[word_frame[t]];
                word   = '0;
                count  = 0;
                for (int lane = 0; lane < 8; lane++) begin
                    if (8 * word_index[t] + lane < packet.delivered) begin
                        word[8*lane +: 8] = payload_byte(packet.seed, 8 * word_index[t] + lane);
                        count++;
                    end
                end
                payload_valid <= 1'b1;
                payload_data  <= word;
                payload_bytes <= 4'(count);
                payload_last  <= (8 * word_index[t] + 8 >= packet.delivered);
            end
        end
        @(negedge clk);
        room_query     <= 1'b0;
        decision_valid <= 1'b0;
        payload_valid  <= 1'b0;
        payload_last   <= 1'b0;

        if (!admitted[0]) fail($sformatf("room race, spacing %0d: first one-cell packet refused at FREE 1", spacing));
        if (admitted[1]) fail($sformatf("room race, spacing %0d: second one-cell packet admitted", spacing));
        if (admitted[2]) fail($sformatf("room race, spacing %0d: 1,472-byte packet admitted", spacing));
        for (int i = 3; i < frames.size(); i++) begin
            if (admitted[i]) fail($sformatf("room race, spacing %0d: one-cell packet %0d admitted after the buffer filled",
                                            spacing, i));
        end
        repeat (20) @(negedge clk);
        read_register(16'h0001, value);
        if (value != 0) fail($sformatf("room race, spacing %0d: FREE %0d after the race, expected 0", spacing, value));
        read_register(16'(16'h1000 + 16 * RACE_CHANNEL + 7), value);
        if (value != RACE_FILL_CELLS + 1) begin
            fail($sformatf("room race, spacing %0d: CELLS of channel %0d is %0d, expected %0d", spacing, RACE_CHANNEL,
                           value, RACE_FILL_CELLS + 1));
        end

        // read back and free everything stored
        for (int index = 0; index < fill_count + stores; index++) begin
            report_t report;
            wait_reports(1, 2000, $sformatf("room race, spacing %0d, read-back", spacing));
            if (reports.size() == 0) break;
            report = reports.pop_front();
            check_packet(report, index % 2, 1'b0);
            held_model[RACE_CHANNEL] -= reserve_of(report.packet);
        end
        repeat (20) @(negedge clk);
        read_register(16'h0001, value);
        if (value != 384) fail($sformatf("room race, spacing %0d: FREE %0d after all frees", spacing, value));
        race_armed = 1'b0;
        $display("room race, spacing %0d: admitted %0d%0d%0d, %0d stores", spacing, admitted[0], admitted[1], admitted[2],
                 stores);
    endtask

    // ------------------------------------------------------------------
    // PAYLOAD FIFO AT FULL
    // ------------------------------------------------------------------

    // A configuration payload of six words more than the FIFO holds arrives one word per cycle,
    // and its decision comes DELAY cycles after the first word, so that the writer's first pop
    // meets a FIFO short of full, just full, or full for a cycle or two. Every word that the FIFO
    // accepted must leave as a command, in order and once, and the words refused must be those
    // that found it full.
    task automatic full_trial(input int delay);
        packet_t     packet;
        logic [63:0] sent[$];
        logic [63:0] expected[$];
        int          refused_before;
        int          meetings_before;
        int          refused_words;

        restart_block();
        packet = make_packet(2, 0, 1'b0, 8 * (payload_capacity + 6), 8 * (payload_capacity + 6), packet_seed++);
        for (int w = 0; w < payload_capacity + 6; w++) begin
            logic [63:0] data;
            for (int lane = 0; lane < 8; lane++) data[8*lane +: 8] = payload_byte(packet.seed, 8 * w + lane);
            foreach (sent[i]) if (sent[i] === data) fail($sformatf("payload FIFO at full: word %0d repeats word %0d", w, i));
            sent.push_back(data);
        end
        full_case_commands.delete();
        payload_model_refused.delete();
        meetings_before = full_push_pop;
        refused_before = full_case_refused;
        full_case = 1'b1;
        fork
            send_payload(packet);
            begin
                repeat (delay) @(negedge clk);
                send_decision(packet);
            end
        join
        repeat (2 * payload_capacity + 20) @(negedge clk);
        full_case = 1'b0;

        // the words refused, by the model's rule, and what must come out
        refused_words = payload_model_refused.size();
        foreach (sent[i]) begin
            bit refused;
            refused = 1'b0;
            foreach (payload_model_refused[j]) if (payload_model_refused[j][63:0] === sent[i]) refused = 1'b1;
            if (!refused) expected.push_back(sent[i]);
        end
        if (full_case_refused - refused_before != refused_words) begin
            fail($sformatf("payload FIFO at full, decision at %0d: %0d pushes met a full FIFO, the rule refuses %0d",
                           delay, full_case_refused - refused_before, refused_words));
        end
        if (full_case_commands.size() != expected.size()) begin
            fail($sformatf("payload FIFO at full, decision at %0d: %0d commands out of %0d words accepted", delay,
                           full_case_commands.size(), expected.size()));
        end
        foreach (full_case_commands[i]) begin
            int found;
            found = -1;
            foreach (sent[j]) if (sent[j] === full_case_commands[i]) found = j;
            if (i < expected.size() && full_case_commands[i] !== expected[i]) begin
                fail($sformatf("payload FIFO at full, decision at %0d: command %0d is word %0d of the payload", delay, i,
                               found));
            end
        end
        $display("payload FIFO at full, decision at word %0d: %0d of %0d words out, %0d refused, %0d pushes into a full FIFO while popping",
                 delay, full_case_commands.size(), sent.size(), refused_words, full_push_pop - meetings_before);
    endtask

    // progress trace with +verbose
    initial begin
        if ($test$plusargs("verbose")) begin
            forever begin
                #100_000;
                $display("%0t reports %0d pending %0d held %0d payload %0d decisions %0d spare %b free %0d",
                         $time, reports.size(), stores_sent.size(), total_held(), dut.payload_level,
                         dut.decision_level, dut.spare_valid, dut.free_cells);
            end
        end
    end

    initial begin
        int value;
        logic [31:0] data;
        bit acked;

        payload_capacity = dut.u_payload_fifo.DEPTH + 1;
        $display("payload FIFO: %0d words of storage and the output word", dut.u_payload_fifo.DEPTH);
        repeat (4) @(negedge clk);
        reset_n = 1'b1;
        repeat (4) @(negedge clk);

        read_register(16'h0001, value);
        if (value != 384) fail($sformatf("FREE after reset %0d", value));
        for (int channel = 0; channel < 32; channel++) begin
            if (channel_exists(channel)) begin
                read_register(16'(16'h1000 + 16 * channel), value);
                if (value != QUOTA_DEFAULT) fail($sformatf("QUOTA of channel %0d after reset %0d", channel, value));
            end else begin
                check_absent(16'(16'h1000 + 16 * channel));
                check_absent(16'(16'h1007 + 16 * channel));
            end
        end
        register_access(1'b0, 16'h0000, '0, data, acked);
        if (acked) fail("answered at ID, which another unit owns");

        // three rounds, the later ones run on cells from the free list
        run_round(0, 16, 1'b0);
        run_round(1, 60, 1'b1);
        run_round(2, 60, 1'b1);
        run_round(3, 80, 1'b1, 1'b1);
        $display("payload FIFO peak %0d of %0d words", payload_peak, dut.PAYLOAD_DEPTH + 1);

        repeat (20) @(negedge clk);
        read_register(16'h0001, value);
        if (value != 384) fail($sformatf("FREE after all frees %0d", value));
        for (int channel = 0; channel < 32; channel++) begin
            if (channel_exists(channel)) begin
                read_register(16'(16'h1007 + 16 * channel), value);
                if (value != 0) fail($sformatf("CELLS of channel %0d is %0d", channel, value));
            end else begin
                check_absent(16'(16'h1007 + 16 * channel));
            end
        end
        read_register(16'h0007, value);
        $display("TRUNCATED %0d, cells checked %0d, words checked %0d, cells stored %0d",
                 value, cells_checked, words_checked, stored_cells_total);
        if (value == 0) fail("no truncated packet counted");
        if (stored_cells_total < 600) fail("too few cells stored to reach the free list");

        // admission: quota, shared pool and a negative pool
        // Channel 0 takes the guarantee of the channels that the build leaves out, so the pool
        // limits below are the same at every channel count. Quota writes to those channels must
        // be ignored, or the pool would come out short.
        register_access(1'b1, 16'h1000, 32'(QUOTA_DEFAULT + QUOTA_PAD), data, acked);
        for (int channel = SCQ_CHANNELS; channel < OFDM_CHANNEL; channel++) begin
            register_access(1'b1, 16'(16'h1000 + 16 * channel), 32'd200, data, acked);
            check_absent(16'(16'h1000 + 16 * channel));
        end
        register_access(1'b1, 16'h1000 + 16 * 2, 32'd3, data, acked);
        repeat (6) @(negedge clk);
        check_room(2, 3, 1'b1);
        check_room(OFDM_CHANNEL, 63, 1'b1);
        begin
            packet_t big;
            big = make_packet(1, OFDM_CHANNEL, 1'b0, 1472, 1472, 999);
            send_packet(big, 0);
            repeat (10) @(negedge clk);
            read_register(16'(16'h1000 + 16 * OFDM_CHANNEL + 7), value);
            if (value != 23) fail($sformatf("CELLS of channel %0d is %0d", OFDM_CHANNEL, value));
            read_register(16'h0001, value);
            if (value != 384 - 23) fail($sformatf("FREE is %0d", value));
            check_room(2, 61, 1'b1);
            check_room(2, 62, 1'b0);
            check_room(OFDM_CHANNEL, 58, 1'b1);
            check_room(OFDM_CHANNEL, 59, 1'b0);
            register_access(1'b1, 16'(16'h1000 + 16 * (OFDM_CHANNEL + 1)), 32'd200, data, acked);
            repeat (6) @(negedge clk);
            check_room(OFDM_CHANNEL + 1, 63, 1'b1);
            check_room(2, 3, 1'b1);
            check_room(2, 4, 1'b0);
            check_room(OFDM_CHANNEL, 1, 1'b0);
            register_access(1'b1, 16'(16'h1000 + 16 * (OFDM_CHANNEL + 1)), 32'd10, data, acked);
            while (reports.size() != 1) @(negedge clk);
            check_packet(reports.pop_front(), 0, 1'b0);
        end
        repeat (20) @(negedge clk);
        read_register(16'h0001, value);
        if (value != 384) fail($sformatf("FREE at the end %0d", value));
        read_register(16'h1000, value);
        if (value != QUOTA_DEFAULT + QUOTA_PAD) fail($sformatf("QUOTA of channel 0 reads %0d", value));
        read_register(16'h1020, value);
        if (value != 3) fail($sformatf("QUOTA of channel 2 reads %0d", value));
        read_register(16'(16'h1000 + 16 * (OFDM_CHANNEL + 1)), value);
        if (value != QUOTA_DEFAULT) fail($sformatf("QUOTA of channel %0d reads %0d", OFDM_CHANNEL + 1, value));
        if (commands_expected.size() != 0) fail("commands missing");

        // room race at every spacing of the two queries, 6 at the header rate and 5 when the
        // first header waits at entry
        for (int spacing = 1; spacing <= 6; spacing++) race_trial(spacing);

        // payload FIFO at full, the writer's first pop from three words before full to two after
        begin
            int meetings;
            meetings = full_push_pop;
            for (int delay = payload_capacity - 3; delay <= payload_capacity + 2; delay++) full_trial(delay);
            if (full_push_pop == meetings) fail("payload FIFO at full: no push met a full FIFO in a popping cycle");
        end

        print_refused();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
