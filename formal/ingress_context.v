// Parser and session lookup wired as at the top level, the consumer context of the session SRAM.
`default_nettype none

module ingress_context (
    input  wire        clk,
    input  wire        reset_n,

    // INGRESS
    input  wire [63:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        reorder_init_done,

    // PAYLOAD
    output wire        payload_valid,
    output wire [63:0] payload_data,
    output wire [3:0]  payload_bytes,
    output wire        payload_last,
    output wire        payload_short,
    output wire        parser_malformed,

    // LOOKUP RESULT
    output wire        lookup_valid,
    output wire [1:0]  lookup_kind,
    output wire [4:0]  lookup_channel,
    output wire [15:0] lookup_sequence,
    output wire [5:0]  lookup_cells,
    output wire [10:0] lookup_length,
    output wire        lookup_unknown,
    output wire        lookup_malformed,

    // TABLE COMMANDS
    input  wire        table_valid,
    output wire        table_ready,
    input  wire        table_insert,
    input  wire [31:0] table_session,
    input  wire [4:0]  table_channel,
    output wire        table_done,
    output wire [1:0]  table_result,
    output wire        table_old_valid,
    output wire [4:0]  table_old_channel,
    output wire        lookup_init_done
);

    wire        header_valid;
    wire [31:0] header_session;
    wire [15:0] header_sequence;
    wire [10:0] header_length;

    dsrx_parser u_parser (
        .clk              (clk),
        .reset_n          (reset_n),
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
        .NUM_CHANNELS (24)
    ) u_lookup (
        .clk               (clk),
        .reset_n           (reset_n),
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

endmodule

`default_nettype wire
