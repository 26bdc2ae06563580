// Update stage of the channel-state pipeline, combinational.
`default_nettype none

module dsrx_reorder_update (
    input  wire [2:0]  kind,
    input  wire [63:0] state,
    input  wire [15:0] sequence_number,
    input  wire [15:0] sequence_back,      // sequence_number - 15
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

    function [4:0] run_length;               // length of a leading_run result
        input [15:0] run;
        integer i;
        begin
            run_length = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (run[i])
                    run_length = i[4:0] + 5'd1;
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

    // HEADER
    reg  [15:0] base_head;
    reg  [15:0] base_held;
    reg  [3:0]  offset;

    always @(*) begin
        if (restart) begin
            base_head = sequence_number;
            base_held = 16'd0;
            offset = 4'd0;
        end else if (ahead) begin
            base_head = sequence_back;
            base_held = far ? 16'd0 : (held >> jump[3:0]);
            offset = 4'd15;
        end else begin
            base_head = head;
            base_held = held;
            offset = distance[3:0];
        end
    end

    wire        duplicate     = base_held[offset];
    wire        header_admit  = ~late_drop & ~duplicate & room_ok;
    wire [15:0] filled        = base_held | ({15'd0, header_admit} << offset);
    wire [15:0] header_run    = leading_run(filled);
    wire [4:0]  header_count  = run_length(header_run);
    wire [15:0] header_head   = base_head + {11'd0, header_count};
    wire [15:0] header_held   = filled >> header_count;
    wire        header_moved  = restart | ahead | (header_count != 5'd0);

    // TIMEOUT SCAN
    wire        waiting       = synced & (|held);
    wire [12:0] timer_next    = timer + 13'd1;
    wire        expire        = waiting & (timer_next >= {1'b0, timeout});
    wire [15:0] gap_run       = leading_run(~held);
    wire [4:0]  gap_count     = run_length(gap_run);
    wire [15:0] after_gap     = held >> gap_count;
    wire [15:0] gap_head      = head + {11'd0, gap_count};
    wire [15:0] scan_run      = leading_run(after_gap);
    wire [4:0]  scan_count    = run_length(scan_run);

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
                    advance_start = base_head[3:0];
                    advance_mask = header_run;
                    if (header_moved || header_held == 16'd0)
                        next_state[43:32] = 12'd0;
                end
            end

            ENTRY_SCAN: begin
                if (expire) begin
                    lost_mask = gap_run;
                    advance_start = gap_head[3:0];
                    advance_mask = scan_run;
                    next_state[15:0] = gap_head + {11'd0, scan_count};
                    next_state[31:16] = after_gap >> scan_count;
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
