// Single-port 64 x 64 SRAM wrapper with a registered read port.
module dsrx_sram_64x64 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [63:0]  write_data,
    output reg  [63:0]  read_data
);

    wire [63:0] macro_data;
    reg read_pending;

    // MACRO
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({6{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // OUTPUT REGISTER
    // The pending flag has no reset because the wrapper has no reset pin. It follows enable
    // from the first clock on, and the units drive enable from reset registers.
    always @(posedge clk) begin
        read_pending <= enable & ~write;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
