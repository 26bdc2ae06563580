// Reorder unit: channel-state pipeline, admission, ordered slot descriptors and handover.
`default_nettype none

module dsrx_reorder #(
    parameter NUM_CHANNELS = 32,
    parameter GATE_BITS    = 4             // registers clocked by one gate
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // LOOKUP RESULTS
    input  wire        lookup_valid,
    input  wire [1:0]  lookup_kind,
    input  wire [4:0]  lookup_channel,
    input  wire [15:0] lookup_sequence,
    input  wire [5:0]  lookup_cells,
    input  wire [10:0] lookup_length,

    // ROOM CHECK
    output reg         room_query,
    output reg  [4:0]  room_channel,
    output reg  [5:0]  room_cells,
    input  wire        room_ok,

    // DECISIONS
    output reg         decision_valid,
    output reg  [1:0]  decision_kind,
    output reg  [4:0]  decision_channel,
    output reg  [5:0]  decision_cells,
    output reg         decision_mpt,

    // STORED REPORTS
    input  wire        stored_valid,
    input  wire [8:0]  stored_first,
    input  wire [8:0]  stored_last,
    input  wire [10:0] stored_length,
    input  wire        stored_truncated,

    // HANDOVER
    output wire        handover_valid,
    input  wire        handover_ready,
    output wire [4:0]  handover_channel,
    output wire [8:0]  handover_first,
    output wire [8:0]  handover_last,
    output wire [10:0] handover_length,
    output wire        handover_truncated,

    // RESYNCHRONIZATION
    input  wire        resync_valid,
    input  wire [4:0]  resync_channel,

    // REGISTER BUS
    input  wire        register_write,
    input  wire        register_read,
    input  wire [15:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_ack,
    output reg  [31:0] register_read_data,

    output reg         init_done
);

    localparam ENTRY_PASS   = 3'd0;          // lookup result other than a hit
    localparam ENTRY_HEADER = 3'd1;
    localparam ENTRY_SCAN   = 3'd2;
    localparam ENTRY_RESYNC = 3'd3;
    localparam ENTRY_READ   = 3'd4;

    localparam KIND_MISS          = 2'd0;
    localparam KIND_HIT           = 2'd1;
    localparam KIND_CONFIGURATION = 2'd2;

    localparam DECISION_DROP          = 2'd0;
    localparam DECISION_STORE         = 2'd1;
    localparam DECISION_CONFIGURATION = 2'd2;

    localparam ORDER_WRITE   = 1'b0;
    localparam ORDER_RELEASE = 1'b1;

    integer pick_index;
    integer resync_index;
    integer lost_index;
    integer order_index;
    integer offset_index;
    integer handover_index;

    // STATE SRAM
    reg         rstate_enable;
    reg         rstate_write;
    reg  [5:0]  rstate_address;
    reg  [63:0] rstate_write_data;
    wire [63:0] rstate_read_data;

    dsrx_sram_64x64 u_rstate (
        .clk        (clk),
        .enable     (rstate_enable),
        .write      (rstate_write),
        .address    (rstate_address),
        .write_data (rstate_write_data),
        .read_data  (rstate_read_data)
    );

    // DESCRIPTOR SRAM
    reg         rdesc_enable;
    reg         rdesc_write;
    reg  [8:0]  rdesc_address;
    reg  [31:0] rdesc_write_data;
    wire [31:0] rdesc_read_data;

    dsrx_sram_512x32 u_rdesc (
        .clk        (clk),
        .enable     (rdesc_enable),
        .write      (rdesc_write),
        .address    (rdesc_address),
        .write_data (rdesc_write_data),
        .read_data  (rdesc_read_data)
    );

    // REGISTER DECODE
    wire [4:0] bus_channel        = register_address[8:4];
    wire       bus_channel_exists = ({27'd0, bus_channel} < NUM_CHANNELS - 2) || (bus_channel >= 5'd30);
    wire       bus_channel_space  = (register_address[15:9] == 7'b0001000) && bus_channel_exists;
    wire       address_resync     = (register_address == 16'h0002);
    wire       address_timeout    = bus_channel_space && (register_address[3:0] == 4'd1);
    wire       address_drops      = bus_channel_space && (register_address[3:0] == 4'd4);
    wire       address_lost       = bus_channel_space && (register_address[3:0] == 4'd5);
    wire       address_state      = bus_channel_space && (register_address[3:0] == 4'd8);

    reg  [3:0]  resync_setting;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            resync_setting <= 4'd4;
        end else if (register_write && address_resync) begin
            resync_setting <= register_write_data[3:0];
        end
    end

    // PER-CHANNEL SETTINGS AND COUNTERS
    // Only the channels that are built hold registers. The other channel numbers read as
    // constants equal to their reset values, because nothing can write them.
    wire [11:0] timeout_setting [0:31];
    wire [15:0] drops_counter [0:31];
    wire [15:0] lost_counter [0:31];
    reg         c6_valid;
    reg  [4:0]  c6_channel;
    wire [15:0] c6_drops_new;
    wire [15:0] c6_lost_new;

    genvar channel_number;
    generate
        for (channel_number = 0; channel_number < 32; channel_number = channel_number + 1) begin : g_channel
            if ((channel_number < NUM_CHANNELS - 2) || (channel_number >= 30)) begin : g_built
                wire [11:0] timeout;
                wire [31:0] counters;    // {drops, lost}

                dsrx_gated_register #(
                    .WIDTH       (12),
                    .GATE_BITS   (GATE_BITS),
                    .RESET       (1),
                    .RESET_VALUE (12'd64)
                ) u_timeout (
                    .clk         (clk),
                    .reset_n     (reset_n),
                    .test_enable (scan_en),
                    .load        (register_write && address_timeout && (bus_channel == channel_number)),
                    .load_data   (register_write_data[11:0]),
                    .value       (timeout)
                );

                dsrx_gated_register #(
                    .WIDTH     (32),
                    .GATE_BITS (GATE_BITS),
                    .RESET     (1)
                ) u_counters (
                    .clk         (clk),
                    .reset_n     (reset_n),
                    .test_enable (scan_en),
                    .load        (c6_valid && (c6_channel == channel_number)),
                    .load_data   ({c6_drops_new, c6_lost_new}),
                    .value       (counters)
                );

                assign timeout_setting[channel_number] = timeout;
                assign drops_counter[channel_number] = counters[31:16];
                assign lost_counter[channel_number] = counters[15:0];
            end else begin : g_absent
                assign timeout_setting[channel_number] = 12'd64;
                assign drops_counter[channel_number] = 16'd0;
                assign lost_counter[channel_number] = 16'd0;
            end
        end
    endgenerate

    // INITIALIZATION
    reg [5:0] init_address;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            init_address <= 6'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_address <= init_address + 6'd1;
            if (init_address == 6'd63)
                init_done <= 1'b1;
        end
    end

    // LOOKUP FIFO
    reg  [1:0]  lookup_count;
    reg  [28:0] lookup_head;                 // {kind, channel, sequence, cells}
    reg  [28:0] lookup_next;
    wire [28:0] lookup_word = {lookup_kind, lookup_channel, lookup_sequence, lookup_cells};
    wire        take_lookup;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_count <= 2'd0;
            lookup_head <= 29'd0;
            lookup_next <= 29'd0;
        end else begin
            case ({take_lookup, lookup_valid})
                2'b01: begin
                    if (lookup_count == 2'd0)
                        lookup_head <= lookup_word;
                    else
                        lookup_next <= lookup_word;
                    if (lookup_count != 2'd2)
                        lookup_count <= lookup_count + 2'd1;
                end
                2'b10: begin
                    lookup_head <= lookup_next;
                    lookup_count <= lookup_count - 2'd1;
                end
                2'b11: begin
                    if (lookup_count == 2'd1) begin
                        lookup_head <= lookup_word;
                    end else begin
                        lookup_head <= lookup_next;
                        lookup_next <= lookup_word;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // TIMEOUT SCAN OFFER
    reg  [2:0] scan_timer;
    reg        scan_pending;
    reg  [4:0] scan_channel;
    wire       scan_fire = init_done && (scan_timer == 3'd7);
    wire       take_scan;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scan_timer <= 3'd0;
            scan_pending <= 1'b0;
            scan_channel <= 5'd0;
        end else begin
            if (init_done)
                scan_timer <= scan_timer + 3'd1;
            if (take_scan) begin
                scan_pending <= scan_fire;
                scan_channel <= scan_channel + 5'd1;
            end else if (scan_fire) begin
                scan_pending <= 1'b1;
            end
        end
    end

    // CONFIGURATION REQUESTS
    reg  [31:0] resync_pending;
    reg         state_read_pending;
    reg  [4:0]  state_read_channel;
    wire        state_read_now     = register_read && address_state;
    wire        state_read_request = state_read_pending || state_read_now;
    wire [4:0]  state_read_target  = state_read_pending ? state_read_channel : bus_channel;
    wire        take_state_read;
    wire        take_resync;
    reg  [4:0]  resync_pick;

    always @(*) begin
        resync_pick = 5'd0;
        for (pick_index = 31; pick_index >= 0; pick_index = pick_index - 1)
            if (resync_pending[pick_index])
                resync_pick = pick_index[4:0];
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            resync_pending <= 32'd0;
            state_read_pending <= 1'b0;
            state_read_channel <= 5'd0;
        end else begin
            for (resync_index = 0; resync_index < 32; resync_index = resync_index + 1)
                if ((take_resync && resync_pick == resync_index[4:0]) && !(resync_valid && resync_channel == resync_index[4:0]))
                    resync_pending[resync_index] <= 1'b0;
                else if (resync_valid && resync_channel == resync_index[4:0])
                    resync_pending[resync_index] <= 1'b1;
            if (take_state_read) begin
                state_read_pending <= 1'b0;
            end else if (state_read_now) begin
                state_read_pending <= 1'b1;
                state_read_channel <= bus_channel;
            end
        end
    end

    // PIPELINE ENTRY
    // No entry while stage 3 holds a state entry, because its write-back takes the SRAM cycle
    // that the entering read would need.
    reg         s3_valid;
    reg  [2:0]  s3_kind;
    wire        s3_writes = s3_valid && (s3_kind != ENTRY_PASS);
    wire        entry_open = init_done && !s3_writes;
    wire        header_room;                 // descriptor queue room, see ROOM AT ENTRY
    wire        release_room;

    assign take_lookup     = entry_open && (lookup_count != 2'd0);
    assign take_state_read = entry_open && !take_lookup && state_read_request;
    assign take_resync     = entry_open && !take_lookup && !state_read_request && (resync_pending != 32'd0) &&
                             release_room;
    assign take_scan       = entry_open && !take_lookup && !state_read_request && (resync_pending == 32'd0) &&
                             scan_pending && release_room;

    reg  [2:0]  entry_kind;
    reg  [4:0]  entry_channel;

    always @(*) begin
        entry_kind = ENTRY_SCAN;
        entry_channel = scan_channel;
        if (take_lookup) begin
            entry_kind = ((lookup_head[28:27] == KIND_HIT) && header_room) ? ENTRY_HEADER : ENTRY_PASS;
            entry_channel = lookup_head[26:22];
        end else if (take_state_read) begin
            entry_kind = ENTRY_READ;
            entry_channel = state_read_target;
        end else if (take_resync) begin
            entry_kind = ENTRY_RESYNC;
            entry_channel = resync_pick;
        end
    end

    wire entering = take_lookup || take_state_read || take_resync || take_scan;

    // STAGES 1 AND 2
    reg         s1_valid;
    reg  [2:0]  s1_kind;
    reg  [4:0]  s1_channel;
    reg  [1:0]  s1_lookup_kind;
    reg  [15:0] s1_sequence;
    reg  [5:0]  s1_cells;

    reg         s2_valid;
    reg  [2:0]  s2_kind;
    reg  [4:0]  s2_channel;
    reg  [1:0]  s2_lookup_kind;
    reg  [15:0] s2_sequence;
    reg  [5:0]  s2_cells;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s1_kind <= ENTRY_PASS;
            s1_channel <= 5'd0;
            s1_lookup_kind <= KIND_MISS;
            s1_sequence <= 16'd0;
            s1_cells <= 6'd0;
            s2_valid <= 1'b0;
            s2_kind <= ENTRY_PASS;
            s2_channel <= 5'd0;
            s2_lookup_kind <= KIND_MISS;
            s2_sequence <= 16'd0;
            s2_cells <= 6'd0;
            room_query <= 1'b0;
            room_channel <= 5'd0;
            room_cells <= 6'd0;
        end else begin
            s1_valid <= entering;
            s1_kind <= entry_kind;
            s1_channel <= entry_channel;
            s1_lookup_kind <= lookup_head[28:27];
            s1_sequence <= lookup_head[21:6];
            s1_cells <= lookup_head[5:0];

            s2_valid <= s1_valid;
            s2_kind <= s1_kind;
            s2_channel <= s1_channel;
            s2_lookup_kind <= s1_lookup_kind;
            s2_sequence <= s1_sequence;
            s2_cells <= s1_cells;

            room_query <= s1_valid && (s1_kind == ENTRY_HEADER);
            room_channel <= s1_channel;
            room_cells <= s1_cells;
        end
    end

    // STAGE 3, UPDATE
    // Forwarding: the write-back stage (s4) and the stage after it (s5) have written, or are
    // writing, after this entry read the SRAM. The newer one wins. The channel compare is made
    // while the entry is in stage 2, against the entries that will be in s4 and s5 when it
    // reaches stage 3, and only the word selection is registered.
    reg  [4:0]  s3_channel;
    reg  [1:0]  s3_lookup_kind;
    reg  [15:0] s3_sequence;
    reg  [15:0] s3_sequence_back;
    reg  [11:0] s3_sequence_up;              // sequence[15:4] + 1
    reg  [11:0] s3_back_up;                  // sequence_back[15:4] + 1
    reg  [5:0]  s3_cells;
    reg  [11:0] s3_timeout;
    reg         s3_forward_write;            // take rstate_write_data (entry now in s4)
    reg         s3_forward_hold;             // take s5_state (entry now in s5)
    reg         s4_valid;
    reg  [2:0]  s4_kind;
    reg  [4:0]  s4_channel;
    wire [15:0] s2_sequence_back = s2_sequence - 16'd15;
    wire        s2_match_s3 = s3_writes && (s3_channel == s2_channel);
    wire        s2_match_s4 = s4_valid && (s4_kind != ENTRY_PASS) && (s4_channel == s2_channel);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s3_valid <= 1'b0;
            s3_kind <= ENTRY_PASS;
            s3_channel <= 5'd0;
            s3_lookup_kind <= KIND_MISS;
            s3_sequence <= 16'd0;
            s3_sequence_back <= 16'd0;
            s3_sequence_up <= 12'd0;
            s3_back_up <= 12'd0;
            s3_cells <= 6'd0;
            s3_timeout <= 12'd0;
            s3_forward_write <= 1'b0;
            s3_forward_hold <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_kind <= s2_kind;
            s3_channel <= s2_channel;
            s3_lookup_kind <= s2_lookup_kind;
            s3_sequence <= s2_sequence;
            s3_sequence_back <= s2_sequence_back;
            s3_sequence_up <= s2_sequence[15:4] + 12'd1;
            s3_back_up <= s2_sequence_back[15:4] + 12'd1;
            s3_cells <= s2_cells;
            s3_timeout <= timeout_setting[s2_channel];
            s3_forward_write <= s2_match_s3;
            s3_forward_hold <= s2_match_s4 && !s2_match_s3;
        end
    end

    reg  [63:0] s5_state;
    wire [63:0] current_state = s3_forward_write ? rstate_write_data :
                                s3_forward_hold ? s5_state : rstate_read_data;

    // The slot of the packet in the window is decoded from each of the three words and then
    // selected, so that the decode runs beside the forwarding mux.
    wire [3:0]  offset_write = s3_sequence[3:0] - rstate_write_data[3:0];
    wire [3:0]  offset_hold  = s3_sequence[3:0] - s5_state[3:0];
    wire [3:0]  offset_read  = s3_sequence[3:0] - rstate_read_data[3:0];
    wire [15:0] window_slot  = s3_forward_write ? (16'd1 << offset_write) :
                               s3_forward_hold ? (16'd1 << offset_hold) : (16'd1 << offset_read);

    wire [63:0] next_state;
    wire        admit;
    wire [3:0]  release_start;
    wire [15:0] release_mask;
    wire [3:0]  advance_start;
    wire [15:0] advance_mask;
    wire [15:0] lost_mask;
    wire [31:0] status;

    dsrx_reorder_update u_update (
        .kind            (s3_kind),
        .state           (current_state),
        .sequence_number (s3_sequence),
        .sequence_back   (s3_sequence_back),
        .sequence_up     (s3_sequence_up),
        .back_up         (s3_back_up),
        .window_slot     (window_slot),
        .room_ok         (room_ok),
        .timeout         (s3_timeout),
        .resync_setting  (resync_setting),
        .next_state      (next_state),
        .admit           (admit),
        .release_start   (release_start),
        .release_mask    (release_mask),
        .advance_start   (advance_start),
        .advance_mask    (advance_mask),
        .lost_mask       (lost_mask),
        .status          (status)
    );

    // STATE SRAM PORT
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rstate_enable <= 1'b0;
            rstate_write <= 1'b0;
            rstate_address <= 6'd0;
            rstate_write_data <= 64'd0;
        end else if (!init_done) begin
            rstate_enable <= 1'b1;
            rstate_write <= 1'b1;
            rstate_address <= init_address;
            rstate_write_data <= 64'd0;
        end else if (s3_writes) begin
            rstate_enable <= 1'b1;
            rstate_write <= 1'b1;
            rstate_address <= {1'b0, s3_channel};
            rstate_write_data <= next_state;
        end else begin
            rstate_enable <= entering && (entry_kind != ENTRY_PASS);
            rstate_write <= 1'b0;
            rstate_address <= {1'b0, entry_channel};
        end
    end

    // STAGE 4, COMMIT
    reg         s4_drop;
    reg  [15:0] s4_lost;
    reg         s4_push_release;
    reg         s4_push_write;
    reg         s4_push_advance;
    reg  [3:0]  s4_release_start;
    reg  [15:0] s4_release_mask;
    reg  [3:0]  s4_slot;
    reg  [3:0]  s4_advance_start;
    reg  [15:0] s4_advance_mask;

    wire        s3_header = s3_valid && (s3_kind == ENTRY_HEADER);
    wire        s3_shed   = s3_valid && (s3_kind == ENTRY_PASS) && (s3_lookup_kind == KIND_HIT);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            s4_valid <= 1'b0;
            s4_kind <= ENTRY_PASS;
            s4_channel <= 5'd0;
            s4_drop <= 1'b0;
            s4_lost <= 16'd0;
            s4_push_release <= 1'b0;
            s4_push_write <= 1'b0;
            s4_push_advance <= 1'b0;
            s4_release_start <= 4'd0;
            s4_release_mask <= 16'd0;
            s4_slot <= 4'd0;
            s4_advance_start <= 4'd0;
            s4_advance_mask <= 16'd0;
            s5_state <= 64'd0;
            decision_valid <= 1'b0;
            decision_kind <= DECISION_DROP;
            decision_channel <= 5'd0;
            decision_cells <= 6'd0;
            decision_mpt <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_kind <= s3_kind;
            s4_channel <= s3_channel;
            s4_drop <= (s3_header && !admit) || s3_shed;
            s4_lost <= s3_writes ? lost_mask : 16'd0;
            s4_push_release <= s3_writes && (release_mask != 16'd0);
            s4_push_write <= s3_header && admit;
            s4_push_advance <= s3_writes && (advance_mask != 16'd0);
            s4_release_start <= release_start;
            s4_release_mask <= release_mask;
            s4_slot <= s3_sequence[3:0];
            s4_advance_start <= advance_start;
            s4_advance_mask <= advance_mask;

            s5_state <= rstate_write_data;

            decision_valid <= s3_valid && ((s3_kind == ENTRY_PASS) || (s3_kind == ENTRY_HEADER));
            decision_channel <= s3_channel;
            decision_cells <= s3_cells;
            decision_mpt <= (s3_header || s3_shed) && (s3_channel < 5'd30);
            if (s3_kind == ENTRY_HEADER)
                decision_kind <= admit ? DECISION_STORE : DECISION_DROP;
            else if (s3_lookup_kind == KIND_CONFIGURATION)
                decision_kind <= DECISION_CONFIGURATION;
            else
                decision_kind <= DECISION_DROP;
        end
    end

    // DROPS AND LOST COUNTERS
    reg  [4:0]  lost_count;

    always @(*) begin
        lost_count = 5'd0;
        for (lost_index = 0; lost_index < 16; lost_index = lost_index + 1)
            lost_count = lost_count + {4'd0, s4_lost[lost_index]};
    end

    reg         c5_valid;
    reg  [4:0]  c5_channel;
    reg         c5_drop;
    reg  [4:0]  c5_lost;
    reg         c6_drop;
    reg  [4:0]  c6_lost;
    reg  [15:0] c6_drops_old;
    reg  [15:0] c6_lost_old;
    wire [16:0] c6_drops_sum = {1'b0, c6_drops_old} + {16'd0, c6_drop};
    wire [16:0] c6_lost_sum  = {1'b0, c6_lost_old} + {12'd0, c6_lost};
    assign c6_drops_new = c6_drops_sum[16] ? 16'hffff : c6_drops_sum[15:0];
    assign c6_lost_new  = c6_lost_sum[16] ? 16'hffff : c6_lost_sum[15:0];
    wire        c6_same      = c6_valid && (c6_channel == c5_channel);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            c5_valid <= 1'b0;
            c5_channel <= 5'd0;
            c5_drop <= 1'b0;
            c5_lost <= 5'd0;
            c6_valid <= 1'b0;
            c6_channel <= 5'd0;
            c6_drop <= 1'b0;
            c6_lost <= 5'd0;
            c6_drops_old <= 16'd0;
            c6_lost_old <= 16'd0;
        end else begin
            c5_valid <= s4_drop || (s4_lost != 16'd0);
            c5_channel <= s4_channel;
            c5_drop <= s4_drop;
            c5_lost <= lost_count;

            c6_valid <= c5_valid;
            c6_channel <= c5_channel;
            c6_drop <= c5_drop;
            c6_lost <= c5_lost;
            c6_drops_old <= c6_same ? c6_drops_new : drops_counter[c5_channel];
            c6_lost_old <= c6_same ? c6_lost_new : lost_counter[c5_channel];
        end
    end

    // REGISTER READS
    reg        read_active;
    reg  [1:0] read_select;
    reg  [4:0] read_channel;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_active <= 1'b0;
            read_select <= 2'd0;
            read_channel <= 5'd0;
            register_ack <= 1'b0;
            register_read_data <= 32'd0;
        end else begin
            read_active <= register_read && (address_resync || address_timeout || address_drops || address_lost);
            read_channel <= bus_channel;
            if (address_resync)
                read_select <= 2'd0;
            else if (address_timeout)
                read_select <= 2'd1;
            else if (address_drops)
                read_select <= 2'd2;
            else
                read_select <= 2'd3;

            // Zero outside an answer, because the top level ORs the read data of every unit.
            register_ack <= 1'b0;
            register_read_data <= 32'd0;
            if (s3_valid && (s3_kind == ENTRY_READ)) begin
                register_ack <= 1'b1;
                register_read_data <= status;
            end else if (read_active) begin
                register_ack <= 1'b1;
                case (read_select)
                    2'd0: register_read_data <= {28'd0, resync_setting};
                    2'd1: register_read_data <= {20'd0, timeout_setting[read_channel]};
                    2'd2: register_read_data <= {16'd0, drops_counter[read_channel]};
                    default: register_read_data <= {16'd0, lost_counter[read_channel]};
                endcase
            end
        end
    end

    // ORDERED DESCRIPTOR QUEUE
    // A commit pushes up to three entries in this order: release of the packets that leave the
    // window, write of the new packet, release of the run from the new head. The new packet can
    // take the slot of a packet in the first release (sequence S - 16), so the write must wait.
    // Entry: {send, kind, filled, channel[4:0], slot[3:0], payload[29:0]}. A release entry keeps
    // its start slot in slot and its mask in payload[15:0], a write entry its descriptor in payload.
    // A packet that lands on the head with nothing held behind it gets send set in its write
    // entry, and the write then reads its own slot back as a one-slot release. In-order headers
    // take one entry each that way, because a long release can hold the queue for several times
    // 16 cycles while the queue unit takes its handovers.
    wire [41:0] order_entry [0:15];
    reg  [3:0]  order_read;
    reg  [3:0]  order_write;
    reg  [4:0]  order_count;
    reg  [3:0]  fill_index [0:15];
    reg  [3:0]  fill_read;
    reg  [3:0]  fill_write;

    wire [3:0]  push_write_at   = order_write + {3'd0, s4_push_release};
    wire [3:0]  push_advance_at = push_write_at + {3'd0, s4_push_write};
    wire        push_send       = s4_push_write && s4_push_advance && (s4_advance_start == s4_slot) &&
                                  (s4_advance_mask == 16'h0001);
    wire        push_advance    = s4_push_advance && !push_send;
    wire [1:0]  push_count      = {1'b0, s4_push_release} + {1'b0, s4_push_write} + {1'b0, push_advance};
    wire [3:0]  fill_at         = fill_index[fill_read];
    wire [29:0] stored_word     = {stored_truncated, stored_length, stored_last, stored_first};

    // ROOM AT ENTRY
    // Entries in s1, s2 and s4 have not pushed yet and are counted at their most. Stage 3 never
    // holds a state entry while another enters. A hit without room is dropped at entry and
    // leaves the channel state alone, because the ingress never stalls. A scan or
    // resynchronization waits until at most 4 entries are due, so that 11 stay free for the
    // in-order headers that arrive while its release is read out.
    function [5:0] most_pushes;
        input       valid;
        input [2:0] kind;
        begin
            if (valid && (kind == ENTRY_HEADER))
                most_pushes = 6'd3;
            else if (valid && ((kind == ENTRY_SCAN) || (kind == ENTRY_RESYNC)))
                most_pushes = 6'd1;
            else
                most_pushes = 6'd0;
        end
    endfunction

    wire [5:0]  order_due = {1'b0, order_count} + most_pushes(s1_valid, s1_kind) + most_pushes(s2_valid, s2_kind) +
                            most_pushes(s4_valid, s4_kind);

    assign header_room  = (order_due <= 6'd13);
    assign release_room = (order_due <= 6'd4);

    wire [41:0] order_head      = order_entry[order_read];
    wire        head_send       = order_head[41];
    wire        head_release    = order_head[40];
    wire        head_filled     = order_head[39];
    reg         consume_active;
    wire        order_pop       = !consume_active && (order_count != 5'd0) && (head_release || head_filled);

    // An entry is two gated groups. The head fields {send, kind, channel, slot} change only at a push,
    // and the fill fields {filled, payload} also when the stored report fills a write entry.
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_order
            wire        hit_release = s4_push_release && (order_write == entry);
            wire        hit_write   = s4_push_write && (push_write_at == entry);
            wire        hit_advance = push_advance && (push_advance_at == entry);
            wire        hit_fill    = stored_valid && (fill_at == entry);
            wire        hit_push    = hit_release || hit_write || hit_advance;
            reg  [10:0] head_data;
            reg  [30:0] fill_data;
            wire [10:0] head_value;
            wire [30:0] fill_value;

            always @(*) begin
                if (hit_release) begin
                    head_data = {1'b0, ORDER_RELEASE, s4_channel, s4_release_start};
                    fill_data = {1'b0, 14'd0, s4_release_mask};
                end else if (hit_write) begin
                    head_data = {push_send, ORDER_WRITE, s4_channel, s4_slot};
                    fill_data = {1'b0, 30'd0};
                end else if (hit_advance) begin
                    head_data = {1'b0, ORDER_RELEASE, s4_channel, s4_advance_start};
                    fill_data = {1'b0, 14'd0, s4_advance_mask};
                end else begin
                    head_data = {push_send, ORDER_WRITE, s4_channel, s4_slot};
                    fill_data = {1'b1, stored_word};
                end
            end

            dsrx_gated_register #(
                .WIDTH     (11),
                .GATE_BITS (GATE_BITS),
                .RESET     (1)
            ) u_head (
                .clk         (clk),
                .reset_n     (reset_n),
                .test_enable (scan_en),
                .load        (hit_push),
                .load_data   (head_data),
                .value       (head_value)
            );

            dsrx_gated_register #(
                .WIDTH     (31),
                .GATE_BITS (GATE_BITS),
                .RESET     (1)
            ) u_fill (
                .clk         (clk),
                .reset_n     (reset_n),
                .test_enable (scan_en),
                .load        (hit_push || hit_fill),
                .load_data   (fill_data),
                .value       (fill_value)
            );

            assign order_entry[entry] = {head_value[10:9], fill_value[30], head_value[8:0], fill_value[29:0]};
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            order_read <= 4'd0;
            order_write <= 4'd0;
            order_count <= 5'd0;
            fill_read <= 4'd0;
            fill_write <= 4'd0;
            for (order_index = 0; order_index < 16; order_index = order_index + 1)
                fill_index[order_index] <= 4'd0;
        end else begin
            order_write <= order_write + {2'd0, push_count};
            order_count <= order_count + {3'd0, push_count} - {4'd0, order_pop};
            if (order_pop)
                order_read <= order_read + 4'd1;

            if (s4_push_write) begin
                fill_index[fill_write] <= push_write_at;
                fill_write <= fill_write + 4'd1;
            end
            if (stored_valid)
                fill_read <= fill_read + 4'd1;
        end
    end

    // SLOT READS
    reg  [4:0]  consume_channel;
    reg  [3:0]  consume_start;
    reg  [15:0] consume_mask;
    reg  [3:0]  consume_offset;
    reg  [2:0]  handover_count;
    reg         tag0_valid;
    reg         tag1_valid;
    reg         tag2_valid;
    reg  [4:0]  tag0_channel;
    reg  [4:0]  tag1_channel;
    reg  [4:0]  tag2_channel;
    wire [2:0]  reads_in_flight = {2'd0, tag0_valid} + {2'd0, tag1_valid} + {2'd0, tag2_valid};
    wire        read_credit = (handover_count + reads_in_flight) < 3'd4;
    wire        slot_read = consume_active && read_credit;
    wire [15:0] consume_left = consume_mask & ~(16'd1 << consume_offset);

    always @(*) begin
        consume_offset = 4'd0;
        for (offset_index = 15; offset_index >= 0; offset_index = offset_index - 1)
            if (consume_mask[offset_index])
                consume_offset = offset_index[3:0];
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            consume_active <= 1'b0;
            consume_channel <= 5'd0;
            consume_start <= 4'd0;
            consume_mask <= 16'd0;
            rdesc_enable <= 1'b0;
            rdesc_write <= 1'b0;
            rdesc_address <= 9'd0;
            rdesc_write_data <= 32'd0;
            tag0_valid <= 1'b0;
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag0_channel <= 5'd0;
            tag1_channel <= 5'd0;
            tag2_channel <= 5'd0;
        end else begin
            rdesc_enable <= 1'b0;
            rdesc_write <= 1'b0;
            tag0_valid <= 1'b0;

            if (order_pop && head_release) begin
                consume_active <= 1'b1;
                consume_channel <= order_head[38:34];
                consume_start <= order_head[33:30];
                consume_mask <= order_head[15:0];
            end else if (order_pop) begin
                rdesc_enable <= 1'b1;
                rdesc_write <= 1'b1;
                rdesc_address <= {order_head[38:34], order_head[33:30]};
                rdesc_write_data <= {2'b00, order_head[29:0]};
                consume_active <= head_send;
                consume_channel <= order_head[38:34];
                consume_start <= order_head[33:30];
                consume_mask <= 16'h0001;
            end else if (slot_read) begin
                rdesc_enable <= 1'b1;
                rdesc_address <= {consume_channel, consume_start + consume_offset};
                tag0_valid <= 1'b1;
                tag0_channel <= consume_channel;
                consume_mask <= consume_left;
                if (consume_left == 16'd0)
                    consume_active <= 1'b0;
            end

            tag1_valid <= tag0_valid;
            tag1_channel <= tag0_channel;
            tag2_valid <= tag1_valid;
            tag2_channel <= tag1_channel;
        end
    end

    // HANDOVER FIFO
    reg  [34:0] handover_entry [0:3];        // {channel, descriptor[29:0]}
    reg  [1:0]  handover_read;
    reg  [1:0]  handover_write;
    wire        handover_pop = handover_valid && handover_ready;
    wire [34:0] handover_head = handover_entry[handover_read];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            handover_read <= 2'd0;
            handover_write <= 2'd0;
            handover_count <= 3'd0;
            for (handover_index = 0; handover_index < 4; handover_index = handover_index + 1)
                handover_entry[handover_index] <= 35'd0;
        end else begin
            if (tag2_valid) begin
                handover_entry[handover_write] <= {tag2_channel, rdesc_read_data[29:0]};
                handover_write <= handover_write + 2'd1;
            end
            if (handover_pop)
                handover_read <= handover_read + 2'd1;
            handover_count <= handover_count + {2'd0, tag2_valid} - {2'd0, handover_pop};
        end
    end

    assign handover_valid     = (handover_count != 3'd0);
    assign handover_channel   = handover_head[34:30];
    assign handover_first     = handover_head[8:0];
    assign handover_last      = handover_head[17:9];
    assign handover_length    = handover_head[28:18];
    assign handover_truncated = handover_head[29];

endmodule

`default_nettype wire
