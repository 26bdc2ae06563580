// Update stage of the channel-state pipeline, combinational.
`default_nettype none

module dsrx_reorder_update (
    input  wire [2:0]  kind,
    input  wire [63:0] state,
    input  wire [15:0] sequence_number,
    input  wire [15:0] sequence_back,      // sequence_number - 15
    input  wire [11:0] sequence_up,        // sequence_number[15:4] + 1
    input  wire [11:0] back_up,            // sequence_back[15:4] + 1
    input  wire [15:0] window_slot,        // 1 << (sequence_number[3:0] - head[3:0])
    input  wire        room_ok,
    input  wire [11:0] timeout,
    input  wire [3:0]  resync_setting,
    output reg  [63:0] next_state,
    output reg         admit,
    output reg  [3:0]  release_start,
    output reg  [15:0] release_mask,
    output reg  [3:0]  advance_start,
    output reg  [15:0] advance_mask,
    output reg  [15:0] lost_mask,
    output wire [31:0] status
);

    localparam ENTRY_HEADER = 3'd1;
    localparam ENTRY_SCAN   = 3'd2;
    localparam ENTRY_RESYNC = 3'd3;

    // STATE WORD
    wire [15:0] head   = state[15:0];
    wire [15:0] held   = state[31:16];       // bit i holds sequence head + i
    wire [11:0] timer  = state[43:32];
    wire [3:0]  late   = state[47:44];
    wire        synced = state[48];

    function [15:0] below;                   // bits 0 to count - 1
        input [3:0] count;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                below[i] = (i < count);
        end
    endfunction

    function [15:0] leading_run;             // bits of the run of ones from bit 0
        input [15:0] bits;
        integer i;
        begin
            leading_run[0] = bits[0];
            for (i = 1; i < 16; i = i + 1)
                leading_run[i] = leading_run[i-1] & bits[i];
        end
    endfunction

    function [16:0] run_end;                 // one-hot length of a leading_run result
        input [15:0] run;
        integer k;
        begin
            run_end[0] = ~run[0];
            for (k = 1; k < 16; k = k + 1)
                run_end[k] = run[k-1] & ~run[k];
            run_end[16] = run[15];
        end
    endfunction

    function [4:0] run_length;               // length of a leading_run result
        input [15:0] run;
        reg   [16:0] stop;
        integer k;
        begin
            stop = run_end(run);
            run_length = 5'd0;
            for (k = 1; k < 17; k = k + 1)
                run_length = run_length | ({5{stop[k]}} & k[4:0]);
        end
    endfunction

    // The shifted bitmap is selected by the one-hot run length, so no barrel shifter sits
    // behind the run search. Only the low four bits of the head take an adder, and the upper
    // bits pick base[15:4] or its increment made beside the search.
    function [47:0] advance;                 // {run, base + run length, shifted >> run length}
        input [15:0] bits;
        input [15:0] shifted;
        input [15:0] base;
        input [11:0] base_up;                // base[15:4] + 1
        reg   [15:0] run;
        reg   [16:0] stop;
        reg   [4:0]  head_low;
        reg   [15:0] rest;
        integer k;
        begin
            run = leading_run(bits);
            stop = run_end(run);
            head_low = {1'b0, base[3:0]} + run_length(run);
            rest = 16'd0;
            for (k = 0; k < 17; k = k + 1)
                rest = rest | ({16{stop[k]}} & (shifted >> k));
            advance = {run, (head_low[4] ? base_up : base[15:4]), head_low[3:0], rest};
        end
    endfunction

    // The run behind the gap is searched from every start slot at once, and the gap length
    // only selects one result.
    function [15:0] run_after;               // leading_run(bits >> length of gap)
        input [15:0] bits;
        input [15:0] gap;                    // a leading_run result
        reg   [16:0] stop;
        integer k;
        begin
            stop = run_end(gap);
            run_after = 16'd0;
            for (k = 0; k < 16; k = k + 1)
                run_after = run_after | ({16{stop[k]}} & leading_run(bits >> k));
        end
    endfunction

    // STATUS REGISTER
    wire [31:0] held_twice = {held, held} << head[3:0];
    assign status = {held_twice[31:16], head};

    // WINDOW TEST
    wire [15:0] distance   = sequence_number - head;
    wire [15:0] jump       = sequence_back - head;
    wire        behind     = synced & distance[15];
    wire        ahead      = synced & ~distance[15] & (|distance[14:4]);
    wire        far        = |jump[15:4];
    wire [4:0]  late_next  = late + 5'd1;
    wire [4:0]  late_limit = (resync_setting == 4'd0) ? 5'd1 : {1'b0, resync_setting};
    wire        resync_now = behind & (late_next >= late_limit);
    wire        late_drop  = behind & ~resync_now;
    wire        restart    = ~synced | resync_now;
    wire [15:0] jump_mask  = far ? 16'hffff : below(jump[3:0]);
    wire [11:0] head_up    = head[15:4] + 12'd1;

    // Each case below is built as if it were taken, and the window test picks one at the end,
    // so that the sequence compare runs beside the run search instead of ahead of it. A late
    // packet is dropped at the end as well, and its case results are then unused.

    // A duplicate finds its slot bit already set, so the bitmap is filled with room_ok alone and
    // the duplicate test stays off the run search.

    // IN WINDOW
    wire        window_duplicate = |(held & window_slot);
    wire        window_admit     = ~window_duplicate & room_ok;
    wire [15:0] window_filled    = held | (window_slot & {16{room_ok}});
    wire [47:0] window_advance   = advance(window_filled, window_filled, head, head_up);

    // AHEAD, NEAR
    wire [15:0] near_held      = held >> jump[3:0];
    wire        near_admit     = ~near_held[15] & room_ok;
    wire [15:0] near_filled    = {near_held[15] | room_ok, near_held[14:0]};
    wire [47:0] near_advance   = advance(near_filled, near_filled, sequence_back, back_up);

    // FIRST PACKET
    wire [15:0] first_head = room_ok ? ((sequence_number[3:0] == 4'd15) ? {sequence_up, 4'd0} :
                                        {sequence_number[15:4], sequence_number[3:0] + 4'd1}) :
                                       sequence_number;

    // HEADER
    reg  [15:0] header_run;
    reg  [15:0] header_head;
    reg  [15:0] header_held;
    reg  [3:0]  header_start;
    reg         header_admit;
    reg         header_moved;
    reg         header_empty;                // nothing held after the update

    always @(*) begin
        if (restart) begin
            header_admit = room_ok;
            header_run = {15'd0, room_ok};
            header_head = first_head;
            header_held = 16'd0;
            header_start = sequence_number[3:0];
            header_moved = 1'b1;
            header_empty = 1'b1;
        end else if (ahead && far) begin
            header_admit = room_ok;
            header_run = 16'd0;
            header_head = sequence_back;
            header_held = {room_ok, 15'd0};
            header_start = sequence_back[3:0];
            header_moved = 1'b1;
            header_empty = ~room_ok;
        end else if (ahead) begin
            header_admit = near_admit;
            header_run = near_advance[47:32];
            header_head = near_advance[31:16];
            header_held = near_advance[15:0];
            header_start = sequence_back[3:0];
            header_moved = 1'b1;
            header_empty = ~|(near_filled & ~near_advance[47:32]);
        end else begin
            header_admit = window_admit & ~late_drop;
            header_run = window_advance[47:32];
            header_head = window_advance[31:16];
            header_held = window_advance[15:0];
            header_start = head[3:0];
            header_moved = window_advance[32];
            header_empty = ~|(window_filled & ~window_advance[47:32]);
        end
    end

    // TIMEOUT SCAN
    wire        waiting      = synced & (|held);
    wire [12:0] timer_next   = timer + 13'd1;
    wire        expire       = waiting & (timer_next >= {1'b0, timeout});
    wire [47:0] gap_advance  = advance(~held, held, head, head_up);
    wire [15:0] gap_run      = gap_advance[47:32];
    wire [15:0] scan_run     = run_after(held, gap_run);
    wire [47:0] scan_advance = advance(held | gap_run, held, head, head_up);

    // NEXT STATE
    always @(*) begin
        next_state = state;
        admit = 1'b0;
        release_start = head[3:0];
        release_mask = 16'd0;
        advance_start = 4'd0;
        advance_mask = 16'd0;
        lost_mask = 16'd0;

        case (kind)
            ENTRY_HEADER: begin
                admit = header_admit;
                if (ahead) begin
                    release_mask = held & jump_mask;
                    lost_mask = ~held & jump_mask;
                end else if (resync_now) begin
                    release_mask = held;
                end
                if (late_drop) begin
                    next_state[47:44] = late_next[3:0];
                end else begin
                    next_state[15:0] = header_head;
                    next_state[31:16] = header_held;
                    next_state[47:44] = 4'd0;
                    next_state[48] = 1'b1;
                    advance_start = header_start;
                    advance_mask = header_run;
                    if (header_moved || header_empty)
                        next_state[43:32] = 12'd0;
                end
            end

            ENTRY_SCAN: begin
                if (expire) begin
                    lost_mask = gap_run;
                    advance_start = gap_advance[19:16];
                    advance_mask = scan_run;
                    next_state[15:0] = scan_advance[31:16];
                    next_state[31:16] = scan_advance[15:0];
                    next_state[43:32] = 12'd0;
                end else if (waiting) begin
                    next_state[43:32] = timer_next[11:0];
                end else begin
                    next_state[43:32] = 12'd0;
                end
            end

            ENTRY_RESYNC: begin
                release_mask = held;
                next_state[31:16] = 16'd0;
                next_state[43:32] = 12'd0;
                next_state[47:44] = 4'd0;
                next_state[48] = 1'b0;
            end

            default: begin
            end
        endcase
    end

endmodule

`default_nettype wire
