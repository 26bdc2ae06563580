// Register group that loads under one enable, clocked through clock gates of a few bits each.
`default_nettype none

module dsrx_gated_register #(
    parameter WIDTH       = 8,
    parameter GATE_BITS   = 4,            // registers clocked by one gate
    parameter RESET       = 0,            // 1: asynchronous clear to RESET_VALUE
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset_n,      // used only with RESET
    input  wire             test_enable,
    input  wire             load,
    input  wire [WIDTH-1:0] load_data,
    output wire [WIDTH-1:0] value
);

    localparam GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

    // A group with a reset also takes clock edges while in reset. The simulator applies an
    // asynchronous reset only at an edge of reset_n or of the clock, and a reset that is low from
    // the first instant has no edge of its own.
    wire enable = RESET ? (load || !reset_n) : load;

    genvar gate_index;
    generate
        for (gate_index = 0; gate_index < GATES; gate_index = gate_index + 1) begin : g_gate
            localparam LOW  = gate_index * GATE_BITS;
            localparam HIGH = (LOW + GATE_BITS > WIDTH) ? WIDTH - 1 : LOW + GATE_BITS - 1;

            wire             gated_clk;
            reg  [HIGH:LOW]  bits;

            dsrx_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            if (RESET) begin : g_reset
                always @(posedge gated_clk or negedge reset_n) begin
                    if (!reset_n) begin
                        bits <= RESET_VALUE[HIGH:LOW];
                    end else begin
                        bits <= load_data[HIGH:LOW];
                    end
                end
            end else begin : g_plain
                always @(posedge gated_clk) begin
                    bits <= load_data[HIGH:LOW];
                end
            end

            assign value[HIGH:LOW] = bits;
        end
    endgenerate

endmodule

`default_nettype wire
