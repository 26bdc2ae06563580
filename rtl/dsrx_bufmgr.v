// Buffer manager: payload FIFO, cell writer, free list, cell accounting and bank access.
`default_nettype none

module dsrx_bufmgr #(
    parameter NUM_CHANNELS = 32
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // PAYLOAD FROM PARSER
    input  wire        payload_valid,
    input  wire [63:0] payload_data,
    input  wire [3:0]  payload_bytes,
    input  wire        payload_last,
    input  wire        payload_short,

    // ROOM CHECK
    input  wire        room_query,
    input  wire [4:0]  room_channel,
    input  wire [5:0]  room_cells,
    output reg         room_ok,

    // DECISIONS
    input  wire        decision_valid,
    input  wire [1:0]  decision_kind,
    input  wire [4:0]  decision_channel,
    input  wire [5:0]  decision_cells,
    input  wire        decision_mpt,

    // STORED PACKETS
    output reg         stored_valid,
    output reg  [8:0]  stored_first,
    output reg  [8:0]  stored_last,
    output reg  [10:0] stored_length,
    output reg         stored_truncated,

    // CONFIGURATION COMMANDS
    output reg         command_valid,
    output reg  [63:0] command_data,

    // FREES
    input  wire        free_valid,
    output wire        free_ready,
    input  wire [4:0]  free_channel,
    input  wire [8:0]  free_first,
    input  wire [8:0]  free_last,
    input  wire [5:0]  free_count,

    // LINK ACCESS
    input  wire        link_read_valid,
    output wire        link_read_ready,
    input  wire [8:0]  link_read_cell,
    output wire        link_read_data_valid,
    output wire [15:0] link_read_data,
    input  wire        link_append_valid,
    output wire        link_append_ready,
    input  wire [8:0]  link_append_cell,
    input  wire [8:0]  link_append_next,

    // BANK READS
    input  wire        read_request,
    output wire [1:0]  read_ready,
    input  wire [1:0]  read_tag,
    input  wire [8:0]  read_cell,
    input  wire [2:0]  read_word,
    output reg         read_data_valid,
    output reg  [1:0]  read_data_tag,
    output reg  [63:0] read_data,

    // REGISTER BUS
    input  wire        register_write,
    input  wire        register_read,
    input  wire [15:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_ack,
    output wire [31:0] register_read_data
);

    localparam [8:0] CELL_TOTAL    = 9'd384;
    localparam [8:0] QUOTA_DEFAULT = 9'd10;
    localparam [1:0] KIND_STORE    = 2'd1;
    localparam [31:0] GUARANTEED_RESET = 10 * NUM_CHANNELS;
    localparam [31:0] SHARED_RESET     = 384 - 10 * NUM_CHANNELS;
    localparam [1:0] KIND_CONFIG   = 2'd2;

    integer spare_index;
    integer slot_index;
    integer bank_index;
    integer stage_index;

    localparam [31:0] CHANNEL_MASK = ((32'd1 << (NUM_CHANNELS - 2)) - 32'd1) | 32'hC000_0000;

    // Cell c starts at global word 8c = 24(c div 3) + 8(c mod 3), so its first
    // word is in bank 2(c mod 3) at address 4(c div 3) + (c mod 3).
    function [8:0] cell_third;
        input [8:0] cell_number;
        reg   [19:0] product;
        begin
            product    = {11'd0, cell_number} * 20'd683;
            cell_third = product[19:11];
        end
    endfunction

    // c mod 3 from the sum of its base-4 digits, kept apart from the quotient to stay fast
    function [1:0] cell_rest;
        input [8:0] cell_number;
        reg   [3:0] digits;
        begin
            digits = {2'd0, cell_number[1:0]} + {2'd0, cell_number[3:2]} + {2'd0, cell_number[5:4]}
                     + {2'd0, cell_number[7:6]} + {3'd0, cell_number[8]};
            case (digits)
                4'd0, 4'd3, 4'd6, 4'd9, 4'd12: cell_rest = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10, 4'd13: cell_rest = 2'd1;
                default: cell_rest = 2'd2;
            endcase
        end
    endfunction

    function [4:0] word_place;  // {address offset, bank} of word w in a cell with c mod 3 = m
        input [1:0] m;
        input [2:0] w;
        reg   [4:0] offset;
        begin
            offset = {m, 3'b000} + {2'b00, w};
            case (offset)
                5'd0:  word_place = {2'd0, 3'd0};
                5'd1:  word_place = {2'd0, 3'd1};
                5'd2:  word_place = {2'd0, 3'd2};
                5'd3:  word_place = {2'd0, 3'd3};
                5'd4:  word_place = {2'd0, 3'd4};
                5'd5:  word_place = {2'd0, 3'd5};
                5'd6:  word_place = {2'd1, 3'd0};
                5'd7:  word_place = {2'd1, 3'd1};
                5'd8:  word_place = {2'd1, 3'd2};
                5'd9:  word_place = {2'd1, 3'd3};
                5'd10: word_place = {2'd1, 3'd4};
                5'd11: word_place = {2'd1, 3'd5};
                5'd12: word_place = {2'd2, 3'd0};
                5'd13: word_place = {2'd2, 3'd1};
                5'd14: word_place = {2'd2, 3'd2};
                5'd15: word_place = {2'd2, 3'd3};
                5'd16: word_place = {2'd2, 3'd4};
                5'd17: word_place = {2'd2, 3'd5};
                5'd18: word_place = {2'd3, 3'd0};
                5'd19: word_place = {2'd3, 3'd1};
                5'd20: word_place = {2'd3, 3'd2};
                5'd21: word_place = {2'd3, 3'd3};
                5'd22: word_place = {2'd3, 3'd4};
                default: word_place = {2'd3, 3'd5};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // PAYLOAD AND DECISION FIFOS
    // ------------------------------------------------------------------

    // Words wait here for their decision, which reaches the writer at most 14 cycles after the
    // header while the first word comes 1 cycle after it, so up to 12 words are stored when the
    // writer starts. The 3 tail writes of a 7-TS packet add 3 more, and the writer is back within
    // the header gap of the next frame. A push is refused when the storage is full even in a
    // cycle that pops, so the 15 words need 16 entries.
    localparam PAYLOAD_DEPTH = 16;

    wire        payload_out_valid;
    wire [69:0] payload_out;
    wire        payload_pop;
    wire [4:0]  payload_level;

    dsrx_payload_fifo #(
        .WIDTH        (70),
        .DEPTH        (PAYLOAD_DEPTH),
        .ADDRESS_BITS (4),
        .GATE_BITS    (4)
    ) u_payload_fifo (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .push      (payload_valid),
        .push_data ({payload_short, payload_last, payload_bytes, payload_data}),
        .pop       (payload_pop),
        .out_valid (payload_out_valid),
        .out_data  (payload_out),
        .level     (payload_level)
    );

    wire [63:0] pay_data  = payload_out[63:0];
    wire [3:0]  pay_bytes = payload_out[67:64];
    wire        pay_last  = payload_out[68];
    wire        pay_short = payload_out[69];

    wire        decision_out_valid;
    wire [13:0] decision_out;
    wire        decision_pop;
    wire [1:0]  decision_level;

    // The output word holds the decision of the packet being written, and the next decision
    // comes at least 5 cycles after the writer has finished it, so one stored entry is enough.
    dsrx_payload_fifo #(
        .WIDTH        (14),
        .DEPTH        (1),
        .ADDRESS_BITS (1)
    ) u_decision_fifo (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .push      (decision_valid),
        .push_data ({decision_mpt, decision_cells, decision_channel, decision_kind}),
        .pop       (decision_pop),
        .out_valid (decision_out_valid),
        .out_data  (decision_out),
        .level     (decision_level)
    );

    wire [1:0] dec_kind    = decision_out[1:0];
    wire [4:0] dec_channel = decision_out[6:2];
    wire [5:0] dec_cells   = decision_out[12:7];
    wire       dec_mpt     = decision_out[13];

    // ------------------------------------------------------------------
    // SPARE CELLS
    // ------------------------------------------------------------------

    reg  [8:0] fresh_cell;
    reg  [6:0] fresh_third;
    reg  [1:0] fresh_rest;
    wire       fresh_left = (fresh_cell != CELL_TOTAL);

    reg  [1:0] spare_valid;
    reg  [8:0] spare_cell  [0:1];
    reg  [6:0] spare_third [0:1];
    reg  [1:0] spare_rest  [0:1];

    reg        list_valid;
    reg  [8:0] list_head;
    reg  [8:0] list_tail;
    reg        head_pending;
    reg  [2:0] pop_delay;

    wire       spare_take;  // from the writer
    wire       spare_room = !spare_valid[1];

    wire       refill_fresh = spare_room && fresh_left;
    wire       refill_list  = spare_room && !fresh_left && list_valid && !head_pending;
    wire       pop_read     = refill_list && (list_head != list_tail);

    wire [8:0] head_third  = cell_third(list_head);
    wire [1:0] head_rest   = cell_rest(list_head);

    wire [8:0] refill_cell  = refill_fresh ? fresh_cell : list_head;
    wire [6:0] refill_third = refill_fresh ? fresh_third : head_third[6:0];
    wire [1:0] refill_rest  = refill_fresh ? fresh_rest : head_rest;
    wire       refill       = refill_fresh || refill_list;

    wire [8:0] spare0_cell  = spare_cell[0];
    wire [6:0] spare0_third = spare_third[0];
    wire [1:0] spare0_rest  = spare_rest[0];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fresh_cell  <= 9'd0;
            fresh_third <= 7'd0;
            fresh_rest  <= 2'd0;
        end else if (refill_fresh) begin
            fresh_cell <= fresh_cell + 1'b1;
            if (fresh_rest == 2'd2) begin
                fresh_rest  <= 2'd0;
                fresh_third <= fresh_third + 1'b1;
            end else begin
                fresh_rest <= fresh_rest + 1'b1;
            end
        end
    end

    // spare slot 0 is handed out first, slot 1 moves up behind it
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            spare_valid <= 2'b00;
            for (spare_index = 0; spare_index < 2; spare_index = spare_index + 1) begin
                spare_cell[spare_index]  <= 9'd0;
                spare_third[spare_index] <= 7'd0;
                spare_rest[spare_index]  <= 2'd0;
            end
        end else begin
            if (spare_take) begin
                spare_cell[0]  <= spare_valid[1] ? spare_cell[1]  : refill_cell;
                spare_third[0] <= spare_valid[1] ? spare_third[1] : refill_third;
                spare_rest[0]  <= spare_valid[1] ? spare_rest[1]  : refill_rest;
                spare_valid[0] <= spare_valid[1] || refill;
                if (spare_valid[1]) begin
                    spare_cell[1]  <= refill_cell;
                    spare_third[1] <= refill_third;
                    spare_rest[1]  <= refill_rest;
                    spare_valid[1] <= refill;
                end
            end else if (refill) begin
                if (!spare_valid[0]) begin
                    spare_cell[0]  <= refill_cell;
                    spare_third[0] <= refill_third;
                    spare_rest[0]  <= refill_rest;
                    spare_valid[0] <= 1'b1;
                end else begin
                    spare_cell[1]  <= refill_cell;
                    spare_third[1] <= refill_third;
                    spare_rest[1]  <= refill_rest;
                    spare_valid[1] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // CELL WRITER
    // ------------------------------------------------------------------

    reg        trunc_pending;
    wire       trunc_accept;
    reg  [4:0] trunc_channel;
    reg  [5:0] trunc_cells;

    reg        have_cell;
    reg  [8:0] cur_cell;
    reg  [2:0] cur_word;
    reg  [2:0] cur_bank;
    reg  [8:0] cur_address;
    reg  [5:0] cells_used;
    reg  [8:0] first_cell;
    reg  [10:0] packet_bytes;
    reg  [6:0] cell_bytes;
    reg  [4:0] ts_word;
    reg        ts_odd;
    reg  [31:0] hold;
    reg  [2:0] hold_bytes;
    reg        tail_pending;
    reg        tail_last;
    reg        overrun;
    reg        short_seen;

    reg        w_valid;
    reg  [2:0] w_bank;
    reg  [8:0] w_address;
    reg  [63:0] w_data;
    reg        w_link_valid;
    reg  [8:0] w_link_cell;
    reg  [15:0] w_link_data;

    reg [15:0] truncated_count;

    wire is_store  = decision_out_valid && (dec_kind == KIND_STORE);
    wire is_other  = decision_out_valid && (dec_kind != KIND_STORE);

    // word content and byte count of this write
    wire [3:0] low_bytes  = (pay_bytes > 4'd4) ? 4'd4 : pay_bytes;
    wire [3:0] high_bytes = (pay_bytes > 4'd4) ? (pay_bytes - 4'd4) : 4'd0;
    wire       realign    = dec_mpt && (ts_odd || (ts_word == 5'd23));

    reg [63:0] word_data;
    reg [3:0]  word_bytes;

    always @(*) begin
        if (tail_pending) begin
            word_data  = {32'd0, hold};
            word_bytes = {1'b0, hold_bytes};
        end else if (dec_mpt && ts_odd) begin
            word_data  = {pay_data[31:0], hold};
            word_bytes = {1'b0, hold_bytes} + low_bytes;
        end else if (dec_mpt && (ts_word == 5'd23)) begin
            word_data  = {32'd0, pay_data[31:0]};
            word_bytes = low_bytes;
        end else begin
            word_data  = pay_data;
            word_bytes = pay_bytes;
        end
    end

    wire       tail_needed = !tail_pending && realign && (high_bytes != 4'd0)
                             && (pay_last || (ts_odd && (ts_word == 5'd22)));

    // one store step: a tail write, or one payload word
    wire       step_source = tail_pending || payload_out_valid;
    wire       step_writes = tail_pending || (!overrun && (pay_bytes != 4'd0));
    wire       step_ends   = tail_pending ? tail_last : (pay_last && !tail_needed);
    wire       cell_full   = have_cell && (cur_word == 3'd7);
    wire       room_left   = (cells_used != dec_cells);
    wire       need_spare  = step_writes && (!have_cell || (cell_full && !step_ends && room_left));
    wire       store_go    = is_store && step_source && !trunc_pending && (!need_spare || spare_valid[0]);

    wire       other_go    = is_other && payload_out_valid;

    assign payload_pop  = other_go || (store_go && !tail_pending);
    assign decision_pop = (other_go && pay_last) || (store_go && step_ends);
    assign spare_take   = store_go && need_spare;

    // position of the word written in this step
    wire [2:0] write_bank    = have_cell ? cur_bank : {spare0_rest, 1'b0};
    wire [8:0] write_address = have_cell ? cur_address : {spare0_third, spare0_rest};
    wire [8:0] write_cell    = have_cell ? cur_cell : spare0_cell;
    wire [6:0] write_bytes   = (have_cell ? cell_bytes : 7'd0) + {3'd0, word_bytes};
    wire       write_full    = have_cell && (cur_word == 3'd7);
    wire [5:0] write_used    = have_cell ? cells_used : 6'd1;
    wire       overrun_now   = step_writes && write_full && !step_ends && !room_left;
    wire       links_last    = step_ends || overrun_now;
    wire [10:0] total_bytes  = packet_bytes + (step_writes ? {7'd0, word_bytes} : 11'd0);
    wire       packet_short  = short_seen || (!tail_pending && pay_short);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            have_cell        <= 1'b0;
            cur_cell         <= 9'd0;
            cur_word         <= 3'd0;
            cur_bank         <= 3'd0;
            cur_address      <= 9'd0;
            cells_used       <= 6'd0;
            first_cell       <= 9'd0;
            packet_bytes     <= 11'd0;
            cell_bytes       <= 7'd0;
            ts_word          <= 5'd0;
            ts_odd           <= 1'b0;
            hold             <= 32'd0;
            hold_bytes       <= 3'd0;
            tail_pending     <= 1'b0;
            tail_last        <= 1'b0;
            overrun          <= 1'b0;
            short_seen       <= 1'b0;
            w_valid          <= 1'b0;
            w_link_valid     <= 1'b0;
            w_bank           <= 3'd0;
            w_address        <= 9'd0;
            w_link_cell      <= 9'd0;
            w_link_data      <= 16'd0;
            stored_valid     <= 1'b0;
            stored_first     <= 9'd0;
            stored_last      <= 9'd0;
            stored_length    <= 11'd0;
            stored_truncated <= 1'b0;
            command_valid    <= 1'b0;
            trunc_pending    <= 1'b0;
            trunc_channel    <= 5'd0;
            trunc_cells      <= 6'd0;
            truncated_count  <= 16'd0;
        end else begin
            w_valid       <= 1'b0;
            w_link_valid  <= 1'b0;
            stored_valid  <= 1'b0;
            command_valid <= 1'b0;

            if (trunc_accept) begin
                trunc_pending <= 1'b0;
            end

            // configuration commands, whole words only
            if (other_go && (dec_kind == KIND_CONFIG) && (pay_bytes == 4'd8)) begin
                command_valid <= 1'b1;
            end

            if (store_go) begin
                // bank write
                if (step_writes) begin
                    w_valid   <= 1'b1;
                    w_bank    <= write_bank;
                    w_address <= write_address;
                end

                // link word of a finished cell
                if (step_writes && (write_full || links_last)) begin
                    w_link_valid <= 1'b1;
                    w_link_cell  <= write_cell;
                    w_link_data  <= links_last ? {9'd0, 1'b1, write_bytes[5:0] - 6'd1}
                                               : {spare0_cell, 1'b0, write_bytes[5:0] - 6'd1};
                end

                // position of the next word
                if (step_writes) begin
                    if (!have_cell) begin
                        have_cell  <= 1'b1;
                        cur_cell   <= spare0_cell;
                        first_cell <= spare0_cell;
                        cells_used <= 6'd1;
                    end

                    if (write_full && !links_last) begin
                        cur_cell    <= spare0_cell;
                        cur_word    <= 3'd0;
                        cur_bank    <= {spare0_rest, 1'b0};
                        cur_address <= {spare0_third, spare0_rest};
                        cells_used  <= write_used + 1'b1;
                        cell_bytes  <= 7'd0;
                    end else begin
                        cur_word    <= (have_cell ? cur_word : 3'd0) + 1'b1;
                        cur_bank    <= (write_bank == 3'd5) ? 3'd0 : write_bank + 1'b1;
                        cur_address <= (write_bank == 3'd5) ? write_address + 1'b1 : write_address;
                        cell_bytes  <= write_bytes;
                    end

                    packet_bytes <= total_bytes;
                end

                if (overrun_now) begin
                    overrun <= 1'b1;
                end

                // TS framing of MPT payloads
                if (tail_pending) begin
                    tail_pending <= 1'b0;
                    if (ts_odd && (ts_word == 5'd23)) begin
                        ts_odd  <= 1'b0;
                        ts_word <= 5'd0;
                    end else begin
                        ts_word <= ts_word + 1'b1;
                    end
                end else begin
                    if (pay_short) begin
                        short_seen <= 1'b1;
                    end

                    if (realign) begin
                        hold       <= pay_data[63:32];
                        hold_bytes <= high_bytes[2:0];
                    end

                    if (tail_needed) begin
                        tail_pending <= 1'b1;
                        tail_last    <= pay_last;
                    end

                    if (dec_mpt && !ts_odd && (ts_word == 5'd23)) begin
                        ts_odd  <= 1'b1;
                        ts_word <= 5'd0;
                    end else begin
                        ts_word <= ts_word + 1'b1;
                    end
                end

                // end of packet
                if (step_ends) begin
                    stored_valid     <= 1'b1;
                    stored_first     <= (have_cell || step_writes) ? (have_cell ? first_cell : spare0_cell) : 9'd0;
                    stored_last      <= (have_cell || step_writes) ? write_cell : 9'd0;
                    stored_length    <= total_bytes;
                    stored_truncated <= packet_short || overrun || overrun_now;

                    if (dec_cells != ((have_cell || !step_writes) ? cells_used : 6'd1)) begin
                        trunc_pending <= 1'b1;
                        trunc_channel <= dec_channel;
                        trunc_cells   <= dec_cells - ((have_cell || !step_writes) ? cells_used : 6'd1);
                    end

                    if (packet_short && (truncated_count != 16'hFFFF)) begin
                        truncated_count <= truncated_count + 1'b1;
                    end

                    have_cell    <= 1'b0;
                    cells_used   <= 6'd0;
                    packet_bytes <= 11'd0;
                    cell_bytes   <= 7'd0;
                    cur_word     <= 3'd0;
                    ts_word      <= 5'd0;
                    ts_odd       <= 1'b0;
                    tail_pending <= 1'b0;
                    overrun      <= 1'b0;
                    short_seen   <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (store_go && step_writes) begin
            w_data <= word_data;
        end

        if (other_go) begin
            command_data <= pay_data;
        end
    end

    // ------------------------------------------------------------------
    // BANK PORTS
    // ------------------------------------------------------------------

    reg        slot_valid   [0:1];
    reg  [2:0] slot_bank    [0:1];
    reg  [8:0] slot_address [0:1];

    wire slot_blocked0 = w_valid && (w_bank == slot_bank[0]);
    wire slot_blocked1 = w_valid && (w_bank == slot_bank[1]);
    wire issue0 = slot_valid[0] && !slot_blocked0;
    wire issue1 = slot_valid[1] && !slot_blocked1 && !issue0;
    wire issue  = issue0 || issue1;
    wire [2:0] issue_bank    = issue0 ? slot_bank[0] : slot_bank[1];
    wire [8:0] issue_address = issue0 ? slot_address[0] : slot_address[1];

    // one ready per tag, so a requester never waits behind the other tag's slot
    assign read_ready[0] = !slot_valid[0] || issue0;
    assign read_ready[1] = !slot_valid[1] || issue1;
    wire read_accept = read_request && !read_tag[1] && read_ready[read_tag[0]];

    wire [8:0] read_third  = cell_third(read_cell);
    wire [1:0] read_rest   = cell_rest(read_cell);
    wire [4:0] read_place  = word_place(read_rest, read_word);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
                slot_valid[slot_index]   <= 1'b0;
                slot_bank[slot_index]    <= 3'd0;
                slot_address[slot_index] <= 9'd0;
            end
        end else begin
            if (issue0) begin
                slot_valid[0] <= 1'b0;
            end

            if (issue1) begin
                slot_valid[1] <= 1'b0;
            end

            if (read_accept) begin
                slot_valid[read_tag[0]]   <= 1'b1;
                slot_bank[read_tag[0]]    <= read_place[2:0];
                slot_address[read_tag[0]] <= {read_third[6:0], read_place[4:3]};
            end
        end
    end

    reg        bank_enable  [0:5];
    reg        bank_write   [0:5];
    reg  [8:0] bank_address [0:5];
    reg  [63:0] bank_write_data;
    wire [63:0] bank_read_data [0:5];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (bank_index = 0; bank_index < 6; bank_index = bank_index + 1) begin
                bank_enable[bank_index]  <= 1'b0;
                bank_write[bank_index]   <= 1'b0;
                bank_address[bank_index] <= 9'd0;
            end
        end else begin
            for (bank_index = 0; bank_index < 6; bank_index = bank_index + 1) begin
                if (w_valid && (w_bank == bank_index[2:0])) begin
                    bank_enable[bank_index]  <= 1'b1;
                    bank_write[bank_index]   <= 1'b1;
                    bank_address[bank_index] <= w_address;
                end else if (issue && (issue_bank == bank_index[2:0])) begin
                    bank_enable[bank_index]  <= 1'b1;
                    bank_write[bank_index]   <= 1'b0;
                    bank_address[bank_index] <= issue_address;
                end else begin
                    bank_enable[bank_index] <= 1'b0;
                    bank_write[bank_index]  <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (w_valid) begin
            bank_write_data <= w_data;
        end
    end

    dsrx_sram_512x64 u_bank0 (.clk(clk), .enable(bank_enable[0]), .write(bank_write[0]), .address(bank_address[0]), .write_data(bank_write_data), .read_data(bank_read_data[0]));
    dsrx_sram_512x64 u_bank1 (.clk(clk), .enable(bank_enable[1]), .write(bank_write[1]), .address(bank_address[1]), .write_data(bank_write_data), .read_data(bank_read_data[1]));
    dsrx_sram_512x64 u_bank2 (.clk(clk), .enable(bank_enable[2]), .write(bank_write[2]), .address(bank_address[2]), .write_data(bank_write_data), .read_data(bank_read_data[2]));
    dsrx_sram_512x64 u_bank3 (.clk(clk), .enable(bank_enable[3]), .write(bank_write[3]), .address(bank_address[3]), .write_data(bank_write_data), .read_data(bank_read_data[3]));
    dsrx_sram_512x64 u_bank4 (.clk(clk), .enable(bank_enable[4]), .write(bank_write[4]), .address(bank_address[4]), .write_data(bank_write_data), .read_data(bank_read_data[4]));
    dsrx_sram_512x64 u_bank5 (.clk(clk), .enable(bank_enable[5]), .write(bank_write[5]), .address(bank_address[5]), .write_data(bank_write_data), .read_data(bank_read_data[5]));

    // READ RETURN
    reg [2:0] return_valid;
    reg [1:0] return_tag  [0:2];
    reg [2:0] return_bank [0:2];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            return_valid    <= 3'b000;
            read_data_valid <= 1'b0;
            read_data_tag   <= 2'd0;
            for (stage_index = 0; stage_index < 3; stage_index = stage_index + 1) begin
                return_tag[stage_index]  <= 2'd0;
                return_bank[stage_index] <= 3'd0;
            end
        end else begin
            return_valid   <= {return_valid[1:0], issue};
            return_tag[0]  <= issue1 ? 2'd1 : 2'd0;
            return_bank[0] <= issue_bank;
            for (stage_index = 1; stage_index < 3; stage_index = stage_index + 1) begin
                return_tag[stage_index]  <= return_tag[stage_index-1];
                return_bank[stage_index] <= return_bank[stage_index-1];
            end

            read_data_valid <= return_valid[2];
            read_data_tag   <= return_tag[2];
        end
    end

    // the 6:1 read mux has this stage to itself
    always @(posedge clk) begin
        if (return_valid[2]) begin
            case (return_bank[2])
                3'd0:    read_data <= bank_read_data[0];
                3'd1:    read_data <= bank_read_data[1];
                3'd2:    read_data <= bank_read_data[2];
                3'd3:    read_data <= bank_read_data[3];
                3'd4:    read_data <= bank_read_data[4];
                default: read_data <= bank_read_data[5];
            endcase
        end
    end

    // ------------------------------------------------------------------
    // LINK SRAM
    // ------------------------------------------------------------------

    reg        lr_enable;
    reg  [8:0] lr_address;
    reg        lw_enable;
    reg  [8:0] lw_address;
    reg  [15:0] lw_data;
    reg        lw_whole;  // link word written whole, else the next pointer alone
    wire [15:0] lw_mask = {9'h1FF, {7{lw_whole}}};
    wire [15:0] link_out;
    reg  [2:0] link_return;  // a queue read in flight, by stage

    wire free_accept;
    wire append_accept = link_append_valid && link_append_ready;

    // An append and a read of the same cell in one cycle: the append goes
    // first and the read is held back, so a read sees every append that was
    // accepted no later than the read itself.
    assign link_read_ready   = !pop_read && !(link_append_valid && (link_append_cell == link_read_cell));
    assign link_append_ready = !w_link_valid && !free_accept;
    wire   link_read_accept  = link_read_valid && link_read_ready;

    wire   free_links = free_accept && (list_valid || head_pending);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lr_enable   <= 1'b0;
            lr_address  <= 9'd0;
            lw_enable   <= 1'b0;
            lw_address  <= 9'd0;
            lw_data     <= 16'd0;
            lw_whole    <= 1'b0;
            link_return <= 3'b000;
        end else begin
            lr_enable   <= pop_read || link_read_accept;
            lr_address  <= pop_read ? list_head : link_read_cell;
            link_return <= {link_return[1:0], link_read_accept};

            lw_enable <= w_link_valid || free_links || append_accept;
            if (w_link_valid) begin
                lw_address <= w_link_cell;
                lw_data    <= w_link_data;
                lw_whole   <= 1'b1;
            end else if (free_links) begin
                lw_address <= list_tail;
                lw_data    <= {free_first, 7'd0};
                lw_whole   <= 1'b0;
            end else begin
                lw_address <= link_append_cell;
                lw_data    <= {link_append_next, 7'd0};
                lw_whole   <= 1'b0;
            end
        end
    end

    dsrx_sram_2p_512x16 u_link (
        .clk           (clk),
        .read_enable   (lr_enable),
        .read_address  (lr_address),
        .read_data     (link_out),
        .write_enable  (lw_enable),
        .write_address (lw_address),
        .write_data    (lw_data),
        .write_mask    (lw_mask)
    );

    assign link_read_data_valid = link_return[2];
    assign link_read_data       = link_out;

    // FREE LIST
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            list_valid   <= 1'b0;
            list_head    <= 9'd0;
            list_tail    <= 9'd0;
            head_pending <= 1'b0;
            pop_delay    <= 3'b000;
        end else begin
            pop_delay <= {pop_delay[1:0], pop_read};

            if (pop_delay[2]) begin
                list_head    <= link_out[15:7];
                head_pending <= 1'b0;
            end

            if (refill_list) begin
                if (pop_read) begin
                    head_pending <= 1'b1;
                end else begin
                    list_valid <= 1'b0;
                end
            end

            if (free_accept) begin
                list_tail <= free_last;
                if (!list_valid && !head_pending) begin
                    list_head  <= free_first;
                    list_valid <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // CELL ACCOUNTING
    // ------------------------------------------------------------------

    wire [8:0] cells_held [0:31];
    wire [8:0] quota      [0:31];
    reg  [8:0] free_cells;
    reg  [13:0] unclaimed_sum;
    reg  signed [14:0] shared_cells;  // free_cells - unclaimed_sum

    reg        reserve_pending;
    reg  [4:0] reserve_channel;
    reg  [5:0] reserve_cells;
    reg        quota_pending;
    reg  [4:0] quota_channel;
    reg  [8:0] quota_value;

    assign free_ready  = !w_link_valid && !refill_list && !reserve_pending && !trunc_pending && !quota_pending;
    assign free_accept = free_valid && free_ready;
    assign trunc_accept = trunc_pending && !reserve_pending;
    wire   quota_accept = quota_pending && !reserve_pending && !trunc_pending;

    // event stage
    reg        event_valid;
    reg  [4:0] event_channel;
    reg  signed [7:0] event_delta;
    reg        event_quota;
    reg  [8:0] event_quota_value;

    // old and new values of the event channel
    reg        change_valid;
    reg  [4:0] change_channel;
    reg  [8:0] change_held_old;
    reg  [8:0] change_quota_old;
    reg  [8:0] change_held_new;
    reg  [8:0] change_quota_new;
    reg  signed [7:0] change_free;

    // unclaimed guarantee before and after
    reg        sum_valid;
    reg  [8:0] sum_old;
    reg  [8:0] sum_new;
    reg  signed [7:0] sum_free;
    reg  [4:0] sum_channel;
    reg  [8:0] sum_held_old;
    reg  [8:0] sum_quota_old;

    wire [8:0] held_selected  = cells_held[event_channel];
    wire [8:0] quota_selected = quota[event_channel];
    wire [8:0] held_updated   = held_selected + {{1{event_delta[7]}}, event_delta};

    // held and quota registers of the channels that are built, written in the event stage so
    // that the next event sees them
    genvar channel_number;
    generate
        for (channel_number = 0; channel_number < 32; channel_number = channel_number + 1) begin : g_channel
            if (CHANNEL_MASK[channel_number]) begin : g_built
                reg [8:0] held;
                reg [8:0] limit;

                always @(posedge clk or negedge reset_n) begin
                    if (!reset_n) begin
                        held <= 9'd0;
                        limit <= QUOTA_DEFAULT;
                    end else if (event_valid && (event_channel == channel_number)) begin
                        held <= held_updated;
                        if (event_quota) begin
                            limit <= event_quota_value;
                        end
                    end
                end

                assign cells_held[channel_number] = held;
                assign quota[channel_number] = limit;
            end else begin : g_absent
                assign cells_held[channel_number] = 9'd0;
                assign quota[channel_number] = 9'd0;
            end
        end
    endgenerate

    wire [9:0] margin_old = {1'b0, change_quota_old} - {1'b0, change_held_old};
    wire [9:0] margin_new = {1'b0, change_quota_new} - {1'b0, change_held_new};
    wire [8:0] guarantee_old = margin_old[9] ? 9'd0 : margin_old[8:0];
    wire [8:0] guarantee_new = margin_new[9] ? 9'd0 : margin_new[8:0];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reserve_pending   <= 1'b0;
            reserve_channel   <= 5'd0;
            reserve_cells     <= 6'd0;
            quota_pending     <= 1'b0;
            quota_channel     <= 5'd0;
            quota_value       <= 9'd0;
            event_valid       <= 1'b0;
            event_channel     <= 5'd0;
            event_delta       <= 8'sd0;
            event_quota       <= 1'b0;
            event_quota_value <= 9'd0;
            change_valid      <= 1'b0;
            change_channel    <= 5'd0;
            change_held_old   <= 9'd0;
            change_quota_old  <= 9'd0;
            change_held_new   <= 9'd0;
            change_quota_new  <= 9'd0;
            change_free       <= 8'sd0;
            sum_valid         <= 1'b0;
            sum_old           <= 9'd0;
            sum_new           <= 9'd0;
            sum_free          <= 8'sd0;
            sum_channel       <= 5'd0;
            sum_held_old      <= 9'd0;
            sum_quota_old     <= 9'd0;
            free_cells        <= CELL_TOTAL;
            unclaimed_sum     <= GUARANTEED_RESET[13:0];
            shared_cells      <= SHARED_RESET[14:0];
        end else begin
            // sources
            if (decision_valid && (decision_kind == KIND_STORE)) begin
                reserve_pending <= 1'b1;
                reserve_channel <= decision_channel;
                reserve_cells   <= decision_cells;
            end else begin
                reserve_pending <= 1'b0;
            end

            if (register_write && (register_address[15:9] == 7'b0001_000) && (register_address[3:0] == 4'd0)
                && CHANNEL_MASK[register_address[8:4]]) begin
                quota_pending <= 1'b1;
                quota_channel <= register_address[8:4];
                quota_value   <= register_write_data[8:0];
            end else if (quota_accept) begin
                quota_pending <= 1'b0;
            end

            event_valid       <= reserve_pending || trunc_accept || quota_accept || free_accept;
            event_quota       <= !reserve_pending && !trunc_pending && quota_pending;
            event_quota_value <= quota_value;
            if (reserve_pending) begin
                event_channel <= reserve_channel;
                event_delta   <= {2'b00, reserve_cells};
            end else if (trunc_pending) begin
                event_channel <= trunc_channel;
                event_delta   <= -$signed({2'b00, trunc_cells});
            end else if (quota_pending) begin
                event_channel <= quota_channel;
                event_delta   <= 8'sd0;
            end else begin
                event_channel <= free_channel;
                event_delta   <= -$signed({2'b00, free_count});
            end

            change_valid     <= event_valid;
            change_channel   <= event_channel;
            change_held_old  <= held_selected;
            change_quota_old <= quota_selected;
            change_held_new  <= held_updated;
            change_quota_new <= event_quota ? event_quota_value : quota_selected;
            change_free      <= -event_delta;

            sum_valid <= change_valid;
            sum_old   <= guarantee_old;
            sum_new   <= guarantee_new;
            sum_free  <= change_free;
            sum_channel   <= change_channel;
            sum_held_old  <= change_held_old;
            sum_quota_old <= change_quota_old;
            if (sum_valid) begin
                unclaimed_sum <= unclaimed_sum + {5'd0, sum_new} - {5'd0, sum_old};
                free_cells    <= free_cells + {{1{sum_free[7]}}, sum_free};
                shared_cells  <= shared_cells + {{7{sum_free[7]}}, sum_free}
                                 - $signed({6'd0, sum_new}) + $signed({6'd0, sum_old});
            end
        end
    end

    // ROOM CHECK
    // The query sees the accounts as they stood before every event still in the pipeline. A
    // channel with an event in the change or sum stage already has its new held and quota, so it
    // shows the old ones, which match the pool sums. Frees, returns and quota writes count once
    // they land in the pool sums. A store counts from the cycle after its own query: its cells
    // come off the free cells and the pool and onto the held cells of its channel, so that no
    // two stores are admitted on the same cells.
    reg        query_store;     // query of the last cycle, decision still to come
    reg  [4:0] query_channel;
    reg  [5:0] query_cells;

    wire       query_taken  = query_store && room_ok;
    wire       decided      = decision_valid && (decision_kind == KIND_STORE);
    wire       event_store  = event_valid && !event_delta[7] && (event_delta != 8'sd0);
    wire       change_store = change_valid && change_free[7];
    wire       sum_store    = sum_valid && sum_free[7];
    wire [5:0] change_cells = 6'd0 - change_free[5:0];
    wire [5:0] sum_cells    = 6'd0 - sum_free[5:0];

    wire [5:0] flight_query    = query_taken     ? query_cells      : 6'd0;
    wire [5:0] flight_decision = decided         ? decision_cells   : 6'd0;
    wire [5:0] flight_reserve  = reserve_pending ? reserve_cells    : 6'd0;
    wire [5:0] flight_event    = event_store     ? event_delta[5:0] : 6'd0;
    wire [5:0] flight_change   = change_store    ? change_cells     : 6'd0;
    wire [5:0] flight_sum      = sum_store       ? sum_cells        : 6'd0;

    // Stores from the reserve stage on move one stage a cycle, so their cells are taken off the
    // free cells and the pool a cycle ahead. That keeps these adders off the query path.
    wire [8:0]  late_next = {3'd0, flight_decision} + {3'd0, flight_reserve}
                          + {3'd0, flight_event} + {3'd0, flight_change};
    wire [8:0]  free_next = sum_valid ? free_cells + {{1{sum_free[7]}}, sum_free} : free_cells;
    wire signed [14:0] shared_next = sum_valid ? shared_cells + {{7{sum_free[7]}}, sum_free}
                                                 - $signed({6'd0, sum_new}) + $signed({6'd0, sum_old})
                                               : shared_cells;
    reg  signed [10:0] free_ahead;    // free cells less the stores from the reserve stage on
    reg  signed [14:0] shared_ahead;  // pool less the same stores

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            query_store   <= 1'b0;
            query_channel <= 5'd0;
            query_cells   <= 6'd0;
            free_ahead    <= {2'b00, CELL_TOTAL};
            shared_ahead  <= SHARED_RESET[14:0];
        end else begin
            query_store   <= room_query;
            query_channel <= room_channel;
            query_cells   <= room_cells;
            free_ahead    <= $signed({2'b00, free_next}) - $signed({2'b00, late_next});
            shared_ahead  <= shared_next - $signed({6'd0, late_next});
        end
    end

    wire [6:0]  flight_now  = {1'b0, flight_query} + {1'b0, flight_decision};
    wire signed [10:0] free_left   = free_ahead - $signed({4'd0, flight_now});
    wire signed [14:0] shared_left = shared_ahead - $signed({8'd0, flight_now});

    // stores in flight on the queried channel
    wire [5:0] own_query    = (query_channel    == room_channel) ? flight_query    : 6'd0;
    wire [5:0] own_decision = (decision_channel == room_channel) ? flight_decision : 6'd0;
    wire [5:0] own_reserve  = (reserve_channel  == room_channel) ? flight_reserve  : 6'd0;
    wire [5:0] own_event    = (event_channel    == room_channel) ? flight_event    : 6'd0;
    wire [5:0] own_change   = (change_channel   == room_channel) ? flight_change   : 6'd0;
    wire [5:0] own_sum      = (sum_channel      == room_channel) ? flight_sum      : 6'd0;
    wire [8:0] own_cells    = {3'd0, own_query} + {3'd0, own_decision} + {3'd0, own_reserve}
                            + {3'd0, own_event} + {3'd0, own_change} + {3'd0, own_sum};
    wire [9:0] room_need    = {4'd0, room_cells} + {1'b0, own_cells};

    // accounts of the queried channel before its events in flight
    wire       room_summing   = sum_valid && (sum_channel == room_channel);
    wire       room_changing  = change_valid && (change_channel == room_channel);
    wire [8:0] room_held      = room_summing ? sum_held_old :
                                room_changing ? change_held_old : cells_held[room_channel];
    wire [8:0] room_limit     = room_summing ? sum_quota_old :
                                room_changing ? change_quota_old : quota[room_channel];

    // Quota and pool tests as sums after the channel mux, to keep the mux off a chain of adders.
    // The pool is clamped to 11 bits first. Beyond that range the test does not depend on
    // the guarantee (at most 511) or the cells (at most 441 with those in flight), and the
    // adder after the mux is shorter.
    wire        shared_high  = !shared_left[14] && (shared_left[13:10] != 4'd0);
    wire        shared_low   = shared_left[14] && (shared_left[13:10] != 4'hF);
    wire [10:0] shared_near  = shared_high ? 11'h3FF : (shared_low ? 11'h400 : shared_left[10:0]);
    wire signed [12:0] room_spare  = $signed({{2{shared_near[10]}}, shared_near}) - $signed({7'd0, room_cells});
    wire signed [12:0] room_beyond = $signed({{2{shared_near[10]}}, shared_near}) - $signed({3'd0, room_need});
    wire signed [9:0]  room_margin = $signed({1'b0, room_limit}) - $signed({1'b0, room_held});
    wire signed [13:0] room_total  = room_beyond + room_margin;
    wire signed [11:0] room_excess = room_margin - $signed({2'd0, room_need});
    wire signed [10:0] room_unused = room_margin - $signed({2'd0, own_cells});
    wire        room_claimed = room_unused[10];
    wire        room_quota   = room_claimed ? (room_cells == 6'd0) : !room_excess[11];
    wire        room_pool    = room_claimed ? !room_spare[12] : !room_total[13];
    wire        room_free    = free_left >= $signed({5'd0, room_cells});

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            room_ok <= 1'b0;
        end else begin
            room_ok <= room_query && (room_quota || room_pool) && room_free;
        end
    end

    // ------------------------------------------------------------------
    // REGISTERS
    // ------------------------------------------------------------------

    reg        answer_valid;
    reg  [2:0] answer_select;
    reg  [4:0] answer_channel;
    reg  [15:0] answer_data;

    assign register_read_data = {16'd0, answer_data};

    wire       channel_block = (register_address[15:9] == 7'b0001_000) && CHANNEL_MASK[register_address[8:4]];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            answer_valid       <= 1'b0;
            answer_select      <= 3'd0;
            answer_channel     <= 5'd0;
            register_ack       <= 1'b0;
            answer_data        <= 16'd0;
        end else begin
            answer_valid   <= 1'b0;
            answer_channel <= register_address[8:4];
            if (register_read) begin
                if (register_address == 16'h0001) begin
                    answer_valid  <= 1'b1;
                    answer_select <= 3'd0;
                end else if (register_address == 16'h0007) begin
                    answer_valid  <= 1'b1;
                    answer_select <= 3'd1;
                end else if (channel_block && (register_address[3:0] == 4'd0)) begin
                    answer_valid  <= 1'b1;
                    answer_select <= 3'd2;
                end else if (channel_block && (register_address[3:0] == 4'd7)) begin
                    answer_valid  <= 1'b1;
                    answer_select <= 3'd3;
                end
            end

            register_ack <= answer_valid;
            case (answer_select)
                3'd0:    answer_data <= answer_valid ? {7'd0, free_cells} : 16'd0;
                3'd1:    answer_data <= answer_valid ? truncated_count : 16'd0;
                3'd2:    answer_data <= answer_valid ? {7'd0, quota[answer_channel]} : 16'd0;
                default: answer_data <= answer_valid ? {7'd0, cells_held[answer_channel]} : 16'd0;
            endcase
        end
    end

endmodule

`default_nettype wire
