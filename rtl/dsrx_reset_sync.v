// Reset synchronizer with asynchronous assertion, two-flop release and a scan bypass.
module dsrx_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire bypass,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    // RELEASE CHAIN
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // SCAN BYPASS
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (reset_in_n),
        .S  (bypass),
        .X  (reset_out_n)
    );

endmodule
