// Proof model of the kit's SRAM macros, whose data output changes only on a read.
`default_nettype none

// READ PORT
// A port loads a new word at a clock edge with MEN and REN both high and holds it otherwise, as the
// kit's behavioural model does (a write with REN low leaves its output register alone). The word
// read is left undriven here and becomes a free input of the proof, shared by the two copies.
module sram_model_port #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             memory_enable,
    input  wire             read_enable,
    output reg  [WIDTH-1:0] data_out
);

    wire [WIDTH-1:0] read_value;

    always @(posedge clk) begin
        if (memory_enable && read_enable) begin
            data_out <= read_value;
        end
    end

endmodule

// SINGLE-PORT MACROS
module sram_model_1p #(
    parameter WIDTH = 16,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    A_CLK,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire [ADDRESS_BITS-1:0] A_ADDR,
    input  wire [WIDTH-1:0]        A_DIN,
    input  wire                    A_DLY,
    output wire [WIDTH-1:0]        A_DOUT,
    input  wire [WIDTH-1:0]        A_BM,
    input  wire                    A_BIST_CLK,
    input  wire                    A_BIST_EN,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  wire [WIDTH-1:0]        A_BIST_DIN,
    input  wire [WIDTH-1:0]        A_BIST_BM
);

    sram_model_port #(.WIDTH(WIDTH)) u_port_a (
        .clk           (A_CLK),
        .memory_enable (A_MEN),
        .read_enable   (A_REN),
        .data_out      (A_DOUT)
    );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN, A_BM,
    output wire [63:0] A_DOUT,
    input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN, A_BIST_BM
);
    sram_model_1p #(.WIDTH(64), .ADDRESS_BITS(9)) u_model (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN, A_BM,
    output wire [31:0] A_DOUT,
    input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN, A_BIST_BM
);
    sram_model_1p #(.WIDTH(32), .ADDRESS_BITS(9)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  wire [7:0]  A_ADDR,
    input  wire [47:0] A_DIN, A_BM,
    output wire [47:0] A_DOUT,
    input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [47:0] A_BIST_DIN, A_BIST_BM
);
    sram_model_1p #(.WIDTH(48), .ADDRESS_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN, A_BM,
    output wire [63:0] A_DOUT,
    input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN, A_BIST_BM
);
    sram_model_1p #(.WIDTH(64), .ADDRESS_BITS(6)) u_model (.*);
endmodule

// TWO-PORT MACRO
// Each port has its own output register. A write on port B never moves port A's output.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
    input  wire        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN, A_BM,
    output wire [15:0] A_DOUT,
    input  wire        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN, A_BIST_BM,
    input  wire        B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
    input  wire [8:0]  B_ADDR,
    input  wire [15:0] B_DIN, B_BM,
    output wire [15:0] B_DOUT,
    input  wire        B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [15:0] B_BIST_DIN, B_BIST_BM
);

    sram_model_port #(.WIDTH(16)) u_port_a (
        .clk           (A_CLK),
        .memory_enable (A_MEN),
        .read_enable   (A_REN),
        .data_out      (A_DOUT)
    );

    sram_model_port #(.WIDTH(16)) u_port_b (
        .clk           (B_CLK),
        .memory_enable (B_MEN),
        .read_enable   (B_REN),
        .data_out      (B_DOUT)
    );

endmodule

`default_nettype wire
