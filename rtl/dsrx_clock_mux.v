// Scan clock multiplexer on a kit mux cell.
module dsrx_clock_mux (
    input  wire clk_functional,
    input  wire clk_scan,
    input  wire select_scan,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_functional),
        .A1 (clk_scan),
        .S  (select_scan),
        .X  (clk_out)
    );

endmodule
