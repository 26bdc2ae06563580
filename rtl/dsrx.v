// Downstream pseudowire receiver top level.
`default_nettype none

module dsrx #(
    parameter NUM_CHANNELS = 32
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

    // Units are instantiated at integration.

endmodule

`default_nettype wire
