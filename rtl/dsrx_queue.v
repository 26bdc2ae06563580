// Per-channel output queues serving the SC-QAM and OFDM release units.
`default_nettype none

module dsrx_queue #(
    parameter NUM_CHANNELS = 32
) (
    input  wire        clk,
    input  wire        reset_n,

    // HANDOVER FROM REORDER
    input  wire        handover_valid,
    output wire        handover_ready,
    input  wire [4:0]  handover_channel,
    input  wire [8:0]  handover_first,
    input  wire [8:0]  handover_last,
    input  wire [10:0] handover_length,
    input  wire        handover_truncated,

    // FREES TO BUFFER MANAGER
    output wire        free_valid,
    input  wire        free_ready,
    output wire [4:0]  free_channel,
    output wire [8:0]  free_first,
    output wire [8:0]  free_last,
    output wire [5:0]  free_count,

    // LINK ACCESS
    output wire        link_read_valid,
    input  wire        link_read_ready,
    output wire [8:0]  link_read_cell,
    input  wire        link_read_data_valid,
    input  wire [15:0] link_read_data,
    output wire        link_append_valid,
    input  wire        link_append_ready,
    output wire [8:0]  link_append_cell,
    output wire [8:0]  link_append_next,

    // BANK READS
    output wire        read_request,
    input  wire [1:0]  read_ready,
    output wire [1:0]  read_tag,
    output wire [8:0]  read_cell,
    output wire [2:0]  read_word,
    input  wire        read_data_valid,
    input  wire [1:0]  read_data_tag,
    input  wire [63:0] read_data,

    // DIVIDED DOMAINS
    input  wire        d2_load,
    input  wire        d4_load,
    input  wire        d2_reset_core,
    input  wire        d4_reset_core,

    // SC-QAM RELEASE
    input  wire        scq_request_valid,
    input  wire [4:0]  scq_request_channel,
    input  wire        scq_request_start,
    output reg         scq_response_valid,
    output reg         scq_response_null,
    output reg  [63:0] scq_response_data,
    output reg  [31:0] scq_level,

    // OFDM RELEASE
    input  wire        ofdm_request_valid,
    input  wire        ofdm_request_channel,
    input  wire        ofdm_request_start,
    output reg         ofdm_response_valid,
    output reg         ofdm_response_null,
    output reg  [63:0] ofdm_response_data,
    output reg  [7:0]  ofdm_response_keep,
    output reg         ofdm_response_first,
    output reg         ofdm_response_last,
    output reg  [1:0]  ofdm_level,
    output reg  [1:0]  ofdm_ready_packet,

    // REGISTER BUS
    input  wire        register_write,
    input  wire        register_read,
    input  wire [15:0] register_address,
    input  wire [31:0] register_write_data,
    output reg         register_ack,
    output reg  [31:0] register_read_data
);

    localparam SCQ_SLOTS = NUM_CHANNELS - 2;

    reg [5:0]  target_scq  [0:SCQ_SLOTS-1];
    reg [11:0] target_ofdm [0:1];

    integer ts_index;
    integer target_index;

    // ------------------------------------------------------------------
    // HANDOVER INTAKE
    // ------------------------------------------------------------------

    reg        intake_valid;
    reg [4:0]  intake_channel;
    reg [8:0]  intake_first;
    reg [8:0]  intake_last;
    reg [10:0] intake_length;
    reg        intake_truncated;
    reg        intake_reset;   // handed over while its domain was reset
    reg [2:0]  intake_ts;      // whole TS packets, length div 188

    reg        place_valid;
    reg        place_ofdm;
    reg        place_free;
    reg [4:0]  place_channel;
    reg [8:0]  place_first;
    reg [8:0]  place_last;
    reg [5:0]  place_cells;
    reg [8:0]  place_units;
    reg [11:0] place_words;

    wire scq_handover_ready;
    wire ofdm_handover_ready;
    reg  drop_valid;
    reg  [4:0] drop_channel;
    reg  [8:0] drop_first;
    reg  [8:0] drop_last;
    reg  [5:0] drop_cells;
    wire drop_taken;

    wire place_done = place_valid && (place_free ? !drop_valid
                                                 : (place_ofdm ? ofdm_handover_ready : scq_handover_ready));
    wire place_load = intake_valid && (!place_valid || place_done);

    assign handover_ready = !intake_valid || place_load;

    reg [2:0] length_ts;
    always @(*) begin
        length_ts = 3'd0;
        for (ts_index = 1; ts_index < 8; ts_index = ts_index + 1) begin
            if ({21'd0, handover_length} >= 188 * ts_index) begin
                length_ts = ts_index[2:0];
            end
        end
    end

    wire        intake_ofdm   = (intake_channel >= 5'd30);
    wire        intake_exists = intake_ofdm || ({27'd0, intake_channel} < SCQ_SLOTS);
    wire [10:0] ts_bytes      = {intake_ts, 8'd0} - {2'd0, intake_ts, 6'd0} - {6'd0, intake_ts, 2'd0};  // 188 per TS
    wire [10:0] ts_rest       = intake_length - ts_bytes;
    wire [7:0]  rest_round    = ts_rest[7:0] + 8'd63;
    wire [5:0]  mpt_cells     = {1'b0, intake_ts, 1'b0} + {3'b0, intake_ts} + {4'd0, rest_round[7:6]};
    wire [11:0] psp_round     = {1'b0, intake_length} + 12'd63;
    wire [5:0]  psp_cells     = psp_round[11:6];
    wire [11:0] psp_words     = ({1'b0, intake_length} + 12'd7) >> 3;
    wire        handover_reset = (handover_channel >= 5'd30) ? d2_reset_core : d4_reset_core;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            intake_valid     <= 1'b0;
            intake_channel   <= 5'd0;
            intake_first     <= 9'd0;
            intake_last      <= 9'd0;
            intake_length    <= 11'd0;
            intake_truncated <= 1'b0;
            intake_reset     <= 1'b0;
            intake_ts        <= 3'd0;
            place_valid      <= 1'b0;
            place_ofdm       <= 1'b0;
            place_free       <= 1'b0;
            place_channel    <= 5'd0;
            place_first      <= 9'd0;
            place_last       <= 9'd0;
            place_cells      <= 6'd0;
            place_units      <= 9'd0;
            place_words      <= 12'd0;
            drop_valid       <= 1'b0;
            drop_channel     <= 5'd0;
            drop_first       <= 9'd0;
            drop_last        <= 9'd0;
            drop_cells       <= 6'd0;
        end else begin
            if (handover_valid && handover_ready) begin
                intake_valid     <= 1'b1;
                intake_channel   <= handover_channel;
                intake_first     <= handover_first;
                intake_last      <= handover_last;
                intake_length    <= handover_length;
                intake_truncated <= handover_truncated;
                intake_reset     <= handover_reset;
                intake_ts        <= length_ts;
            end else if (place_load) begin
                intake_valid <= 1'b0;
            end

            if (place_load) begin
                place_valid   <= 1'b1;
                place_ofdm    <= intake_ofdm;
                place_free    <= intake_truncated || intake_reset || !intake_exists;
                place_channel <= (intake_ofdm && !(intake_truncated || intake_reset)) ? intake_channel - 5'd30
                                                                                    : intake_channel;
                place_first   <= intake_first;
                place_last    <= intake_last;
                place_cells   <= intake_ofdm ? psp_cells : mpt_cells;
                place_units   <= intake_ofdm ? 9'd1 : {6'd0, intake_ts};
                place_words   <= intake_ofdm ? psp_words : {5'd0, intake_ts, 4'd0} + {6'd0, intake_ts, 3'd0};
            end else if (place_done) begin
                place_valid <= 1'b0;
            end

            // whole chains freed at once
            if (drop_taken) begin
                drop_valid <= 1'b0;
            end
            if (place_done && place_free && (place_cells != 6'd0)) begin
                drop_valid   <= 1'b1;
                drop_channel <= place_channel;
                drop_first   <= place_first;
                drop_last    <= place_last;
                drop_cells   <= place_cells;
            end
        end
    end

    // ------------------------------------------------------------------
    // REQUEST SAMPLING
    // ------------------------------------------------------------------

    // The engines' request FIFOs are the sampling registers, written only
    // in load cycles.
    wire scq_sample  = d4_load && scq_request_valid && !d4_reset_core;
    wire ofdm_sample = d2_load && ofdm_request_valid && !d2_reset_core;

    // ------------------------------------------------------------------
    // ENGINES
    // ------------------------------------------------------------------

    wire                     scq_link_valid;
    wire [8:0]               scq_link_cell;
    wire                     scq_append_valid;
    wire [8:0]               scq_append_cell;
    wire [8:0]               scq_append_next;
    wire                     scq_read_valid;
    wire [8:0]               scq_read_cell;
    wire [2:0]               scq_read_word;
    wire                     scq_free_valid;
    wire [4:0]               scq_free_channel;
    wire [8:0]               scq_free_cell;
    wire                     scq_push;
    wire                     scq_push_null;
    wire                     scq_push_first;
    wire                     scq_push_last;
    wire [7:0]               scq_push_keep;
    wire                     scq_room;
    wire [SCQ_SLOTS*9-1:0]   scq_ready_counts;
    wire [SCQ_SLOTS-1:0]     scq_purging;
    wire [SCQ_SLOTS*5-1:0]   scq_positions;
    wire [SCQ_SLOTS*12-1:0]  scq_depths;

    wire                     ofdm_link_valid;
    wire [8:0]               ofdm_link_cell;
    wire                     ofdm_append_valid;
    wire [8:0]               ofdm_append_cell;
    wire [8:0]               ofdm_append_next;
    wire                     ofdm_read_valid;
    wire [8:0]               ofdm_read_cell;
    wire [2:0]               ofdm_read_word;
    wire                     ofdm_free_valid;
    wire [4:0]               ofdm_free_channel;
    wire [8:0]               ofdm_free_cell;
    wire                     ofdm_push;
    wire                     ofdm_push_null;
    wire                     ofdm_push_first;
    wire                     ofdm_push_last;
    wire [7:0]               ofdm_push_keep;
    wire                     ofdm_room;
    wire [17:0]              ofdm_ready_counts;
    wire [1:0]               ofdm_purging;
    wire [9:0]               ofdm_positions;
    wire [23:0]              ofdm_depths;

    // link reads return in order, one outstanding per engine
    wire       order_valid;
    wire       order_ofdm;
    wire       order_full;
    wire [2:0] order_level;
    wire       link_pick_ofdm = ofdm_link_valid;
    wire       link_accept    = link_read_valid && link_read_ready;

    dsrx_word_fifo #(
        .WIDTH        (1),
        .ADDRESS_BITS (1)
    ) u_link_order (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (1'b0),
        .push      (link_accept),
        .push_data (link_pick_ofdm),
        .pop       (link_read_data_valid),
        .out_valid (order_valid),
        .out_data  (order_ofdm),
        .full      (order_full),
        .level     (order_level)
    );

    assign link_read_valid = scq_link_valid || ofdm_link_valid;
    assign link_read_cell  = link_pick_ofdm ? ofdm_link_cell : scq_link_cell;

    wire append_pick_ofdm = ofdm_append_valid;
    assign link_append_valid = scq_append_valid || ofdm_append_valid;
    assign link_append_cell  = append_pick_ofdm ? ofdm_append_cell : scq_append_cell;
    assign link_append_next  = append_pick_ofdm ? ofdm_append_next : scq_append_next;

    // OFDM goes first. An OFDM burst is held back while the SC-QAM slot of
    // the buffer manager waits, and for one cycle after an SC-QAM read lost
    // the port, so that it can't stretch the SC-QAM response time.
    reg  scq_read_waited;
    wire scq_read_turn  = (scq_read_valid && read_ready[1] && scq_read_waited) || !read_ready[1];
    wire read_pick_ofdm = ofdm_read_valid && read_ready[0] && !scq_read_turn;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scq_read_waited <= 1'b0;
        end else begin
            scq_read_waited <= scq_read_valid && read_pick_ofdm;
        end
    end

    assign read_request = read_pick_ofdm || (scq_read_valid && read_ready[1]);
    assign read_tag     = read_pick_ofdm ? 2'd0 : 2'd1;
    assign read_cell    = read_pick_ofdm ? ofdm_read_cell : scq_read_cell;
    assign read_word    = read_pick_ofdm ? ofdm_read_word : scq_read_word;

    // free priority: whole chains, then OFDM, then SC-QAM
    wire free_pick_drop = drop_valid;
    wire free_pick_ofdm = !drop_valid && ofdm_free_valid;
    assign free_valid   = drop_valid || ofdm_free_valid || scq_free_valid;
    assign free_channel = free_pick_drop ? drop_channel : free_pick_ofdm ? ofdm_free_channel : scq_free_channel;
    assign free_first   = free_pick_drop ? drop_first : free_pick_ofdm ? ofdm_free_cell : scq_free_cell;
    assign free_last    = free_pick_drop ? drop_last : free_pick_ofdm ? ofdm_free_cell : scq_free_cell;
    assign free_count   = free_pick_drop ? drop_cells : 6'd1;
    assign drop_taken   = free_pick_drop && free_ready;

    dsrx_queue_engine #(
        .SLOTS        (SCQ_SLOTS),
        .OFDM         (0),
        .CHANNEL_BASE (5'd0)
    ) u_scq_engine (
        .clk               (clk),
        .reset_n           (reset_n),
        .domain_reset      (d4_reset_core),
        .request_valid     (scq_sample),
        .request_channel   (scq_request_channel),
        .request_start     (scq_request_start),
        .handover_valid    (place_valid && !place_free && !place_ofdm),
        .handover_ready    (scq_handover_ready),
        .handover_channel  (place_channel),
        .handover_first    (place_first),
        .handover_last     (place_last),
        .handover_units    (place_units),
        .handover_words    (place_words),
        .link_read_valid   (scq_link_valid),
        .link_read_ready   (link_read_ready && !link_pick_ofdm),
        .link_read_cell    (scq_link_cell),
        .link_return_valid (link_read_data_valid && !order_ofdm),
        .link_return_data  (link_read_data),
        .link_append_valid (scq_append_valid),
        .link_append_ready (link_append_ready && !append_pick_ofdm),
        .link_append_cell  (scq_append_cell),
        .link_append_next  (scq_append_next),
        .read_valid        (scq_read_valid),
        .read_ready        (read_ready[1] && !read_pick_ofdm),
        .read_cell         (scq_read_cell),
        .read_word         (scq_read_word),
        .free_valid        (scq_free_valid),
        .free_ready        (free_ready && !drop_valid && !ofdm_free_valid),
        .free_channel      (scq_free_channel),
        .free_cell         (scq_free_cell),
        .response_push     (scq_push),
        .response_null     (scq_push_null),
        .response_first    (scq_push_first),
        .response_last     (scq_push_last),
        .response_keep     (scq_push_keep),
        .response_room     (scq_room),
        .ready_counts      (scq_ready_counts),
        .positions         (scq_positions),
        .depths            (scq_depths),
        .purging           (scq_purging)
    );

    dsrx_queue_engine #(
        .SLOTS        (2),
        .OFDM         (1),
        .CHANNEL_BASE (5'd30)
    ) u_ofdm_engine (
        .clk               (clk),
        .reset_n           (reset_n),
        .domain_reset      (d2_reset_core),
        .request_valid     (ofdm_sample),
        .request_channel   ({4'd0, ofdm_request_channel}),
        .request_start     (ofdm_request_start),
        .handover_valid    (place_valid && !place_free && place_ofdm),
        .handover_ready    (ofdm_handover_ready),
        .handover_channel  (place_channel),
        .handover_first    (place_first),
        .handover_last     (place_last),
        .handover_units    (place_units),
        .handover_words    (place_words),
        .link_read_valid   (ofdm_link_valid),
        .link_read_ready   (link_read_ready),
        .link_read_cell    (ofdm_link_cell),
        .link_return_valid (link_read_data_valid && order_ofdm),
        .link_return_data  (link_read_data),
        .link_append_valid (ofdm_append_valid),
        .link_append_ready (link_append_ready),
        .link_append_cell  (ofdm_append_cell),
        .link_append_next  (ofdm_append_next),
        .read_valid        (ofdm_read_valid),
        .read_ready        (read_ready[0] && !scq_read_turn),
        .read_cell         (ofdm_read_cell),
        .read_word         (ofdm_read_word),
        .free_valid        (ofdm_free_valid),
        .free_ready        (free_ready && !drop_valid),
        .free_channel      (ofdm_free_channel),
        .free_cell         (ofdm_free_cell),
        .response_push     (ofdm_push),
        .response_null     (ofdm_push_null),
        .response_first    (ofdm_push_first),
        .response_last     (ofdm_push_last),
        .response_keep     (ofdm_push_keep),
        .response_room     (ofdm_room),
        .ready_counts      (ofdm_ready_counts),
        .positions         (ofdm_positions),
        .depths            (ofdm_depths),
        .purging           (ofdm_purging)
    );

    // ------------------------------------------------------------------
    // SC-QAM RESPONSES
    // ------------------------------------------------------------------

    wire        scq_order_valid;
    wire        scq_order_null;
    wire        scq_order_full;
    wire [3:0]  scq_order_level;
    wire        scq_data_valid;
    wire [63:0] scq_data;
    wire        scq_data_full;
    wire [2:0]  scq_data_level;
    wire        scq_pop;
    reg  [4:0]  scq_drop_count;

    // A non-null response holds one word, so the responses in flight are
    // kept within the three words of the data FIFO, the push under way
    // included.
    assign scq_room = ({2'd0, scq_order_level} + {5'd0, scq_push}) < 6'd3;

    dsrx_word_fifo #(
        .WIDTH        (1),
        .ADDRESS_BITS (2)
    ) u_scq_order (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (1'b0),
        .push      (scq_push),
        .push_data (scq_push_null),
        .pop       (scq_pop),
        .out_valid (scq_order_valid),
        .out_data  (scq_order_null),
        .full      (scq_order_full),
        .level     (scq_order_level)
    );

    // Read data goes straight to the response when nothing waits before it.
    wire        scq_arrives    = read_data_valid && (read_data_tag == 2'd1);
    wire        scq_word_ready = scq_data_valid || scq_arrives;
    wire [63:0] scq_word       = scq_data_valid ? scq_data : read_data;
    wire        scq_head_ready = scq_order_valid && (scq_order_null || scq_word_ready);
    wire        scq_bypass     = scq_pop && !scq_order_null && !scq_data_valid;

    // Responses queued when the domain enters reset are discarded, also
    // those whose read data is still on its way.
    wire        scq_discard    = d4_reset_core || (scq_drop_count != 5'd0);
    wire        scq_emit       = d4_load && !scq_discard && scq_head_ready;
    assign scq_pop = scq_head_ready && (scq_emit || scq_discard);

    dsrx_word_fifo #(
        .WIDTH        (64),
        .ADDRESS_BITS (1)
    ) u_scq_data (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (1'b0),
        .push      (scq_arrives && !scq_bypass),
        .push_data (read_data),
        .pop       (scq_pop && !scq_order_null && scq_data_valid),
        .out_valid (scq_data_valid),
        .out_data  (scq_data),
        .full      (scq_data_full),
        .level     (scq_data_level)
    );

    // CHANNEL VIEW
    // The level scan and the register reads share one registered selection
    // of the SC-QAM state. The scan compares one channel per core cycle and
    // waits while a register read holds the view, so scq_level lags a change
    // by up to about SCQ_SLOTS core cycles, which the pacing engine tolerates.
    // The ready count of a channel still purging a discarded packet holds the
    // TS to purge, so such a channel is not at its level. The levels are
    // cleared while the domain is reset and found again by the scan, which
    // then sees the purges that the reset began.
    reg                 answer_valid;
    reg [4:0]           answer_channel;
    reg [4:0]           level_slot;
    reg                 view_scan;
    reg [4:0]           view_slot;
    reg [8:0]           view_ready;
    reg [4:0]           view_position;  // phase and word of the head cell
    reg [5:0]           view_target;
    reg                 view_purging;
    reg [SCQ_SLOTS-1:0] scq_level_now;

    wire [4:0] answer_slot = ({27'd0, answer_channel} < SCQ_SLOTS) ? answer_channel : 5'd0;
    wire [4:0] view_select = answer_valid ? answer_slot : level_slot;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            level_slot    <= 5'd0;
            view_scan     <= 1'b0;
            view_slot     <= 5'd0;
            view_ready    <= 9'd0;
            view_position <= 5'd0;
            view_target   <= 6'd0;
            view_purging  <= 1'b0;
            scq_level_now <= {SCQ_SLOTS{1'b0}};
        end else begin
            if (!answer_valid) begin
                level_slot <= ({27'd0, level_slot} == SCQ_SLOTS - 1) ? 5'd0 : level_slot + 5'd1;
            end

            view_scan     <= !answer_valid;
            view_slot     <= view_select;
            view_ready    <= scq_ready_counts[9*view_select +: 9];
            view_position <= scq_positions[5*view_select +: 5];
            view_target   <= target_scq[view_select];
            view_purging  <= scq_purging[view_select];

            if (d4_reset_core) begin
                scq_level_now <= {SCQ_SLOTS{1'b0}};
            end else if (view_scan) begin
                scq_level_now[view_slot] <= (view_ready >= {3'd0, view_target}) && (view_ready != 9'd0)
                                            && !view_purging;
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scq_response_valid <= 1'b0;
            scq_response_null  <= 1'b0;
            scq_level          <= 32'd0;
            scq_drop_count     <= 5'd0;
        end else begin
            if (d4_reset_core) begin
                scq_drop_count <= {1'b0, scq_order_level} - {4'd0, scq_pop};
            end else if (scq_pop && (scq_drop_count != 5'd0)) begin
                scq_drop_count <= scq_drop_count - 5'd1;
            end

            if (d4_load) begin
                scq_response_valid <= scq_emit;
                scq_response_null  <= scq_emit && scq_order_null;
                scq_level          <= d4_reset_core ? 32'd0 : {{(32 - SCQ_SLOTS){1'b0}}, scq_level_now};
            end
        end
    end

    always @(posedge clk) begin
        if (scq_emit) begin
            scq_response_data <= scq_order_null ? 64'd0 : scq_word;
        end
    end

    // ------------------------------------------------------------------
    // OFDM RESPONSES
    // ------------------------------------------------------------------

    wire        ofdm_order_valid;
    wire [10:0] ofdm_order;
    wire        ofdm_order_full;
    wire [3:0]  ofdm_order_level;
    wire        ofdm_data_valid;
    wire [63:0] ofdm_data;
    wire        ofdm_data_full;
    wire [3:0]  ofdm_data_level;
    wire        ofdm_pop;
    reg  [4:0]  ofdm_drop_count;

    wire        ofdm_order_null = ofdm_order[0];

    // As on the SC-QAM side, the responses in flight never outnumber the
    // words that the data FIFO can hold.
    assign ofdm_room = ({1'b0, ofdm_order_level} + {4'd0, ofdm_push}) < 5'd5;

    dsrx_word_fifo #(
        .WIDTH        (11),
        .ADDRESS_BITS (2)
    ) u_ofdm_order (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (1'b0),
        .push      (ofdm_push),
        .push_data ({ofdm_push_keep, ofdm_push_last, ofdm_push_first, ofdm_push_null}),
        .pop       (ofdm_pop),
        .out_valid (ofdm_order_valid),
        .out_data  (ofdm_order),
        .full      (ofdm_order_full),
        .level     (ofdm_order_level)
    );

    wire        ofdm_arrives    = read_data_valid && (read_data_tag == 2'd0);
    wire        ofdm_word_ready = ofdm_data_valid || ofdm_arrives;
    wire [63:0] ofdm_word       = ofdm_data_valid ? ofdm_data : read_data;
    wire        ofdm_head_ready = ofdm_order_valid && (ofdm_order_null || ofdm_word_ready);
    wire        ofdm_bypass     = ofdm_pop && !ofdm_order_null && !ofdm_data_valid;

    wire        ofdm_discard    = d2_reset_core || (ofdm_drop_count != 5'd0);
    wire        ofdm_emit       = d2_load && !ofdm_discard && ofdm_head_ready;
    assign ofdm_pop = ofdm_head_ready && (ofdm_emit || ofdm_discard);

    dsrx_word_fifo #(
        .WIDTH        (64),
        .ADDRESS_BITS (2)
    ) u_ofdm_data (
        .clk       (clk),
        .reset_n   (reset_n),
        .flush     (1'b0),
        .push      (ofdm_arrives && !ofdm_bypass),
        .push_data (read_data),
        .pop       (ofdm_pop && !ofdm_order_null && ofdm_data_valid),
        .out_valid (ofdm_data_valid),
        .out_data  (ofdm_data),
        .full      (ofdm_data_full),
        .level     (ofdm_data_level)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ofdm_response_valid <= 1'b0;
            ofdm_response_null  <= 1'b0;
            ofdm_response_keep  <= 8'd0;
            ofdm_response_first <= 1'b0;
            ofdm_response_last  <= 1'b0;
            ofdm_level          <= 2'd0;
            ofdm_ready_packet   <= 2'd0;
            ofdm_drop_count     <= 5'd0;
        end else begin
            if (d2_reset_core) begin
                ofdm_drop_count <= {1'b0, ofdm_order_level} - {4'd0, ofdm_pop};
            end else if (ofdm_pop && (ofdm_drop_count != 5'd0)) begin
                ofdm_drop_count <= ofdm_drop_count - 5'd1;
            end

            if (d2_load) begin
                ofdm_response_valid <= ofdm_emit;
                ofdm_response_null  <= ofdm_emit && ofdm_order_null;
                ofdm_response_first <= ofdm_emit && !ofdm_order_null && ofdm_order[1];
                ofdm_response_last  <= ofdm_emit && !ofdm_order_null && ofdm_order[2];
                ofdm_response_keep  <= (ofdm_emit && !ofdm_order_null) ? ofdm_order[10:3] : 8'd0;
                // the depth of a channel still purging holds the words to purge
                ofdm_level[0]        <= !d2_reset_core && !ofdm_purging[0] && (ofdm_depths[11:0] >= target_ofdm[0]);
                ofdm_level[1]        <= !d2_reset_core && !ofdm_purging[1] && (ofdm_depths[23:12] >= target_ofdm[1]);
                ofdm_ready_packet[0] <= !d2_reset_core && (ofdm_ready_counts[8:0] != 9'd0);
                ofdm_ready_packet[1] <= !d2_reset_core && (ofdm_ready_counts[17:9] != 9'd0);
            end
        end
    end

    always @(posedge clk) begin
        if (ofdm_emit) begin
            ofdm_response_data <= ofdm_order_null ? 64'd0 : ofdm_word;
        end
    end

    // ------------------------------------------------------------------
    // REGISTERS
    // ------------------------------------------------------------------


    wire       channel_block = (register_address[15:9] == 7'b0001_000);
    wire [4:0] register_channel = register_address[8:4];
    wire       register_ofdm = (register_channel >= 5'd30);
    wire       register_exists = register_ofdm || ({27'd0, register_channel} < SCQ_SLOTS);

    reg        answer_depth;
    reg        reply_valid;
    reg        reply_depth;
    reg        reply_ofdm;
    reg [11:0] reply_value;

    // An SC-QAM queue holds its whole TS not yet opened and the rest of the
    // TS at its head, so its depth is derived rather than counted.
    wire [11:0] whole_words = {view_ready, 3'd0} + {view_ready[7:0], 4'd0};
    wire [11:0] rest_words  = (view_position != 5'd0) ? 12'd24 - {7'd0, view_position} : 12'd0;
    wire [11:0] scq_depth   = whole_words + rest_words;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (target_index = 0; target_index < SCQ_SLOTS; target_index = target_index + 1) begin
                target_scq[target_index] <= 6'd2;
            end
            target_ofdm[0]     <= 12'd64;
            target_ofdm[1]     <= 12'd64;
            answer_valid       <= 1'b0;
            answer_depth       <= 1'b0;
            answer_channel     <= 5'd0;
            reply_valid        <= 1'b0;
            reply_depth        <= 1'b0;
            reply_ofdm         <= 1'b0;
            reply_value        <= 12'd0;
            register_ack       <= 1'b0;
            register_read_data <= 32'd0;
        end else begin
            if (register_write && channel_block && register_exists && (register_address[3:0] == 4'd2)) begin
                if (register_ofdm) begin
                    target_ofdm[register_channel[0]] <= register_write_data[11:0];
                end else begin
                    target_scq[register_channel] <= register_write_data[5:0];
                end
            end

            answer_valid   <= register_read && channel_block && register_exists
                              && ((register_address[3:0] == 4'd2) || (register_address[3:0] == 4'd9));
            answer_depth   <= (register_address[3:0] == 4'd9);
            answer_channel <= register_channel;

            reply_valid <= answer_valid;
            reply_depth <= answer_depth;
            reply_ofdm  <= (answer_channel >= 5'd30);
            reply_value <= answer_depth ? ofdm_depths[12*answer_channel[0] +: 12] : target_ofdm[answer_channel[0]];

            register_ack <= reply_valid;
            if (!reply_valid) begin
                register_read_data <= 32'd0;
            end else if (reply_ofdm) begin
                register_read_data <= {20'd0, reply_value};
            end else begin
                register_read_data <= {20'd0, reply_depth ? scq_depth : {6'd0, view_target}};
            end
        end
    end

endmodule

`default_nettype wire
