// Downstream pseudowire receiver top level.
`default_nettype none

module dsrx #(
    parameter NUM_CHANNELS = 24
) (
    // CLOCKS, RESETS, TEST
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rst_d2_n,
    input  wire        rst_d4_n,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // INGRESS
    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    // RESPONSES
    output wire [31:0] rsp_tdata,
    output wire        rsp_tlast,
    output wire        rsp_tvalid,
    input  wire        rsp_tready,

    // SC-QAM BUS
    output wire        scq_clk,
    output wire [63:0] scq_data,
    output wire [4:0]  scq_channel,
    output wire        scq_sop,
    output wire        scq_eop,
    output wire        scq_valid,
    input  wire        scq_ready,

    // OFDM BUS
    output wire        ofdm_clk,
    output wire [63:0] ofdm_data,
    output wire [7:0]  ofdm_keep,
    output wire        ofdm_channel,
    output wire        ofdm_first,
    output wire        ofdm_last,
    output wire        ofdm_valid,
    input  wire        ofdm_ready
);

    // CLOCKS AND RESETS
    wire        clk;
    wire        clk_d2;
    wire        clk_d4;
    wire        core_reset_n;
    wire        d2_reset;
    wire        d4_reset;
    wire        d2_reset_core;
    wire        d4_reset_core;
    wire        d2_load;
    wire        d4_load;

    dsrx_clkrst u_clkrst (
        .clk_core_in   (clk_core),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .rst_core_n    (rst_core_n),
        .rst_d2_n      (rst_d2_n),
        .rst_d4_n      (rst_d4_n),
        .clk_core      (clk),
        .clk_d2        (clk_d2),
        .clk_d4        (clk_d4),
        .core_reset_n  (core_reset_n),
        .d2_reset      (d2_reset),
        .d4_reset      (d4_reset),
        .d2_reset_core (d2_reset_core),
        .d4_reset_core (d4_reset_core),
        .d2_load       (d2_load),
        .d4_load       (d4_load)
    );

    assign ofdm_clk = clk_d2;
    assign scq_clk  = clk_d4;

    // Scan chains are stitched after placement.
    assign scan_out = 8'b0;

    // PARSER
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
    wire        lookup_init_done;
    wire        reorder_init_done;

    // LOOKUP
    wire        lookup_valid;
    wire [1:0]  lookup_kind;
    wire [4:0]  lookup_channel;
    wire [15:0] lookup_sequence;
    wire [5:0]  lookup_cells;
    wire [10:0] lookup_length;
    wire        lookup_unknown;
    wire        lookup_malformed;
    wire        table_valid;
    wire        table_ready;
    wire        table_insert;
    wire [31:0] table_session;
    wire [4:0]  table_channel;
    wire        table_done;
    wire [1:0]  table_result;
    wire        table_old_valid;
    wire [4:0]  table_old_channel;

    // REORDER AND BUFFER
    wire        room_query;
    wire [4:0]  room_channel;
    wire [5:0]  room_cells;
    wire        room_ok;
    wire        decision_valid;
    wire [1:0]  decision_kind;
    wire [4:0]  decision_channel;
    wire [5:0]  decision_cells;
    wire        decision_mpt;
    wire        stored_valid;
    wire [8:0]  stored_first;
    wire [8:0]  stored_last;
    wire [10:0] stored_length;
    wire        stored_truncated;
    wire        command_valid;
    wire [63:0] command_data;
    wire        resync_valid;
    wire [4:0]  resync_channel;
    wire        handover_valid;
    wire        handover_ready;
    wire [4:0]  handover_channel;
    wire [8:0]  handover_first;
    wire [8:0]  handover_last;
    wire [10:0] handover_length;
    wire        handover_truncated;

    // REGISTER BUS
    wire        register_write;
    wire        register_read;
    wire [15:0] register_address;
    wire [31:0] register_write_data;
    wire        bufmgr_ack;
    wire [31:0] bufmgr_read_data;
    wire        reorder_ack;
    wire [31:0] reorder_read_data;
    wire        queue_ack;
    wire [31:0] queue_read_data;

    // RELEASE INTERFACES
    wire        scq_request_valid;
    wire [4:0]  scq_request_channel;
    wire        scq_request_start;
    wire        scq_response_valid;
    wire        scq_response_null;
    wire [63:0] scq_response_data;
    wire [31:0] scq_level;
    wire        scq_config_write;
    wire        scq_config_read;
    wire [8:0]  scq_config_address;
    wire [31:0] scq_config_data;
    wire [31:0] scq_config_read_data;
    wire        ofdm_request_valid;
    wire        ofdm_request_channel;
    wire        ofdm_request_start;
    wire        ofdm_response_valid;
    wire        ofdm_response_null;
    wire [63:0] ofdm_response_data;
    wire [7:0]  ofdm_response_keep;
    wire        ofdm_response_first;
    wire        ofdm_response_last;
    wire [1:0]  ofdm_level;
    wire [1:0]  ofdm_ready_packet;

    // LINK AND BANK ACCESS BETWEEN QUEUE AND BUFFER MANAGER
    wire        free_valid;
    wire        free_ready;
    wire [4:0]  free_channel;
    wire [8:0]  free_first;
    wire [8:0]  free_last;
    wire [5:0]  free_count;
    wire        link_read_valid;
    wire        link_read_ready;
    wire [8:0]  link_read_cell;
    wire        link_read_data_valid;
    wire [15:0] link_read_data;
    wire        link_append_valid;
    wire        link_append_ready;
    wire [8:0]  link_append_cell;
    wire [8:0]  link_append_next;
    wire        read_request;
    wire [1:0]  read_ready;
    wire [1:0]  read_tag;
    wire [8:0]  read_cell;
    wire [2:0]  read_word;
    wire        read_data_valid;
    wire [1:0]  read_data_tag;
    wire [63:0] read_data;

    // INGRESS
    dsrx_parser u_parser (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .ready_enable     (lookup_init_done & reorder_init_done),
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

    dsrx_lookup #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_lookup (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .header_valid      (header_valid),
        .header_session    (header_session),
        .header_sequence   (header_sequence),
        .header_length     (header_length),
        .lookup_valid      (lookup_valid),
        .lookup_kind       (lookup_kind),
        .lookup_channel    (lookup_channel),
        .lookup_sequence   (lookup_sequence),
        .lookup_cells      (lookup_cells),
        .lookup_length     (lookup_length),
        .lookup_unknown    (lookup_unknown),
        .lookup_malformed  (lookup_malformed),
        .table_valid       (table_valid),
        .table_ready       (table_ready),
        .table_insert      (table_insert),
        .table_session     (table_session),
        .table_channel     (table_channel),
        .table_done        (table_done),
        .table_result      (table_result),
        .table_old_valid   (table_old_valid),
        .table_old_channel (table_old_channel),
        .init_done         (lookup_init_done)
    );

    // CONFIGURATION
    dsrx_config #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_config (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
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
        .register_ack         (bufmgr_ack | reorder_ack | queue_ack),
        .register_read_data   (bufmgr_read_data | reorder_read_data | queue_read_data),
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

    // REORDER
    dsrx_reorder #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_reorder (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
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
        .register_ack        (reorder_ack),
        .register_read_data  (reorder_read_data),
        .init_done           (reorder_init_done)
    );

    // BUFFER
    dsrx_bufmgr #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_bufmgr (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .payload_valid        (payload_valid),
        .payload_data         (payload_data),
        .payload_bytes        (payload_bytes),
        .payload_last         (payload_last),
        .payload_short        (payload_short),
        .room_query           (room_query),
        .room_channel         (room_channel),
        .room_cells           (room_cells),
        .room_ok              (room_ok),
        .decision_valid       (decision_valid),
        .decision_kind        (decision_kind),
        .decision_channel     (decision_channel),
        .decision_cells       (decision_cells),
        .decision_mpt         (decision_mpt),
        .stored_valid         (stored_valid),
        .stored_first         (stored_first),
        .stored_last          (stored_last),
        .stored_length        (stored_length),
        .stored_truncated     (stored_truncated),
        .command_valid        (command_valid),
        .command_data         (command_data),
        .free_valid           (free_valid),
        .free_ready           (free_ready),
        .free_channel         (free_channel),
        .free_first           (free_first),
        .free_last            (free_last),
        .free_count           (free_count),
        .link_read_valid      (link_read_valid),
        .link_read_ready      (link_read_ready),
        .link_read_cell       (link_read_cell),
        .link_read_data_valid (link_read_data_valid),
        .link_read_data       (link_read_data),
        .link_append_valid    (link_append_valid),
        .link_append_ready    (link_append_ready),
        .link_append_cell     (link_append_cell),
        .link_append_next     (link_append_next),
        .read_request         (read_request),
        .read_ready           (read_ready),
        .read_tag             (read_tag),
        .read_cell            (read_cell),
        .read_word            (read_word),
        .read_data_valid      (read_data_valid),
        .read_data_tag        (read_data_tag),
        .read_data            (read_data),
        .register_write       (register_write),
        .register_read        (register_read),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_ack         (bufmgr_ack),
        .register_read_data   (bufmgr_read_data)
    );

    dsrx_queue #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_queue (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .handover_valid       (handover_valid),
        .handover_ready       (handover_ready),
        .handover_channel     (handover_channel),
        .handover_first       (handover_first),
        .handover_last        (handover_last),
        .handover_length      (handover_length),
        .handover_truncated   (handover_truncated),
        .free_valid           (free_valid),
        .free_ready           (free_ready),
        .free_channel         (free_channel),
        .free_first           (free_first),
        .free_last            (free_last),
        .free_count           (free_count),
        .link_read_valid      (link_read_valid),
        .link_read_ready      (link_read_ready),
        .link_read_cell       (link_read_cell),
        .link_read_data_valid (link_read_data_valid),
        .link_read_data       (link_read_data),
        .link_append_valid    (link_append_valid),
        .link_append_ready    (link_append_ready),
        .link_append_cell     (link_append_cell),
        .link_append_next     (link_append_next),
        .read_request         (read_request),
        .read_ready           (read_ready),
        .read_tag             (read_tag),
        .read_cell            (read_cell),
        .read_word            (read_word),
        .read_data_valid      (read_data_valid),
        .read_data_tag        (read_data_tag),
        .read_data            (read_data),
        .d2_load              (d2_load),
        .d4_load              (d4_load),
        .d2_reset_core        (d2_reset_core),
        .d4_reset_core        (d4_reset_core),
        .scq_request_valid    (scq_request_valid),
        .scq_request_channel  (scq_request_channel),
        .scq_request_start    (scq_request_start),
        .scq_response_valid   (scq_response_valid),
        .scq_response_null    (scq_response_null),
        .scq_response_data    (scq_response_data),
        .scq_level            (scq_level),
        .ofdm_request_valid   (ofdm_request_valid),
        .ofdm_request_channel (ofdm_request_channel),
        .ofdm_request_start   (ofdm_request_start),
        .ofdm_response_valid  (ofdm_response_valid),
        .ofdm_response_null   (ofdm_response_null),
        .ofdm_response_data   (ofdm_response_data),
        .ofdm_response_keep   (ofdm_response_keep),
        .ofdm_response_first  (ofdm_response_first),
        .ofdm_response_last   (ofdm_response_last),
        .ofdm_level           (ofdm_level),
        .ofdm_ready_packet    (ofdm_ready_packet),
        .register_write       (register_write),
        .register_read        (register_read),
        .register_address     (register_address),
        .register_write_data  (register_write_data),
        .register_ack         (queue_ack),
        .register_read_data   (queue_read_data)
    );

    // SC-QAM RELEASE
    dsrx_scq_release #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_scq_release (
        .clk                  (clk_d4),
        .reset_n              (core_reset_n),
        .domain_reset         (d4_reset),
        .scq_data             (scq_data),
        .scq_channel          (scq_channel),
        .scq_sop              (scq_sop),
        .scq_eop              (scq_eop),
        .scq_valid            (scq_valid),
        .scq_ready            (scq_ready),
        .scq_request_valid    (scq_request_valid),
        .scq_request_channel  (scq_request_channel),
        .scq_request_start    (scq_request_start),
        .scq_response_valid   (scq_response_valid),
        .scq_response_null    (scq_response_null),
        .scq_response_data    (scq_response_data),
        .scq_level            (scq_level),
        .scq_config_write     (scq_config_write),
        .scq_config_read      (scq_config_read),
        .scq_config_address   (scq_config_address),
        .scq_config_data      (scq_config_data),
        .scq_config_read_data (scq_config_read_data)
    );

    // OFDM RELEASE
    dsrx_ofdm_release u_ofdm_release (
        .clk                  (clk_d2),
        .reset_n              (core_reset_n),
        .domain_reset         (d2_reset),
        .ofdm_data            (ofdm_data),
        .ofdm_keep            (ofdm_keep),
        .ofdm_channel         (ofdm_channel),
        .ofdm_first           (ofdm_first),
        .ofdm_last            (ofdm_last),
        .ofdm_valid           (ofdm_valid),
        .ofdm_ready           (ofdm_ready),
        .ofdm_request_valid   (ofdm_request_valid),
        .ofdm_request_channel (ofdm_request_channel),
        .ofdm_request_start   (ofdm_request_start),
        .ofdm_response_valid  (ofdm_response_valid),
        .ofdm_response_null   (ofdm_response_null),
        .ofdm_response_data   (ofdm_response_data),
        .ofdm_response_keep   (ofdm_response_keep),
        .ofdm_response_first  (ofdm_response_first),
        .ofdm_response_last   (ofdm_response_last),
        .ofdm_level           (ofdm_level),
        .ofdm_ready_packet    (ofdm_ready_packet)
    );

endmodule

`default_nettype wire
