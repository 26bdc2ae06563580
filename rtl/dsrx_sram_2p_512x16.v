// Two-port 512 x 16 SRAM wrapper, port A reads and port B writes with a bit mask.
module dsrx_sram_2p_512x16 (
    input  wire         clk,
    input  wire         read_enable,
    input  wire [8:0]   read_address,
    output reg  [15:0]  read_data,
    input  wire         write_enable,
    input  wire [8:0]   write_address,
    input  wire [15:0]  write_data,
    input  wire [15:0]  write_mask
);

    wire [15:0] macro_data;
    wire [15:0] unused_data;      // port B never reads
    reg read_pending;

    // MACRO
    // Both macro ports can read and write. Port A is held to reads and port B to writes so
    // that each port has a single access type.
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (16'h0000),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (16'h0000),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (16'h0000),
        .A_BIST_BM   (16'h0000),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_data),
        .B_BM        (write_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'h000),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   (16'h0000)
    );

    // OUTPUT REGISTER
    // The pending flag has no reset because the wrapper has no reset pin. It follows
    // read_enable from the first clock on, and the units drive read_enable from reset registers.
    always @(posedge clk) begin
        read_pending <= read_enable;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
