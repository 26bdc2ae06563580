// Matched delay cell on the core clock branch.
module dsrx_clock_delay (
    input  wire clk_in,
    output wire clk_out
);

    // The cell delay is close to the divider flop clock-to-output at the slow corner, so that
    // the core tree starts with the divided trees.
    sg13g2_dlygate4sd2_1 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
