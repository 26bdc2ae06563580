// Clock dividers, scan clock muxes and reset synchronizers of the block.
module dsrx_clkrst (
    input  wire clk_core_in,
    input  wire scan_clk,
    input  wire scan_mode,
    input  wire rst_core_n,
    input  wire rst_d2_n,
    input  wire rst_d4_n,
    output wire clk_core,
    output wire clk_d2,
    output wire clk_d4,
    output wire core_reset_n,
    output wire d2_reset,
    output wire d4_reset,
    output reg  d2_reset_core,
    output reg  d4_reset_core,
    output reg  d2_load,
    output reg  d4_load
);

    wire clk_core_root;

    // CORE CLOCK
    dsrx_clock_mux u_mux_core (
        .clk_functional (clk_core_in),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (clk_core_root)
    );

    dsrx_clock_delay u_core_delay (
        .clk_in  (clk_core_root),
        .clk_out (clk_core)
    );

    // CORE RESET
    dsrx_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .bypass      (scan_mode),
        .reset_out_n (core_reset_n)
    );

    // DIVIDER STOP CONTROL
    // Only run_meta is cleared asynchronously. The later flops have no reset because an
    // asynchronous stop would reach the divider flops at an arbitrary time and could cut a
    // clock pulse short. These flops sit on the core tree, after the matched delay, so that
    // only the two divider flops hang on the tree root.
    reg       run_meta;
    reg       run_sync;
    reg [1:0] run_history;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            run_meta <= 1'b0;
        end else begin
            run_meta <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        run_sync <= run_meta;
        run_history <= {run_history[0], run_sync};
    end

    wire divider_stop = !run_sync;

    // After three stop cycles every legal divider state has reached (0,0), so the clear only
    // matters for a divider that starts undefined.
    wire divider_clear = !run_sync && (run_history == 2'b00);

    // DIVIDER
    reg  d2;
    reg  d4;
    reg  d2_next;
    reg  d4_next;

    always @(*) begin
        if (divider_clear) begin
            d2_next = 1'b0;
            d4_next = 1'b0;
        end else if (divider_stop) begin
            d2_next = !d2 && d4;
            d4_next = d2 && d4;
        end else begin
            d2_next = !d2;
            d4_next = d4 ^ !d2;
        end
    end

    always @(posedge clk_core_root) begin
        d2 <= d2_next;
        d4 <= d4_next;
    end

    // DIVIDED CLOCKS
    dsrx_clock_mux u_mux_d2 (
        .clk_functional (d2),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (clk_d2)
    );

    dsrx_clock_mux u_mux_d4 (
        .clk_functional (d4),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (clk_d4)
    );

    // LOAD STROBES
    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            d2_load <= 1'b0;
            d4_load <= 1'b0;
        end else begin
            d2_load <= d2_next && !d2;
            d4_load <= d4_next && !d4;
        end
    end

    // DIVIDED-DOMAIN RESETS
    wire d2_reset_sync;
    wire d4_reset_sync;

    dsrx_sync #(
        .RESET_VALUE (1'b1)
    ) u_d2_reset_sync (
        .clk     (clk_d2),
        .reset_n (core_reset_n),
        .d       (!rst_d2_n),
        .q       (d2_reset_sync)
    );

    dsrx_sync #(
        .RESET_VALUE (1'b1)
    ) u_d4_reset_sync (
        .clk     (clk_d4),
        .reset_n (core_reset_n),
        .d       (!rst_d4_n),
        .q       (d4_reset_sync)
    );

    assign d2_reset = scan_mode ? !rst_d2_n : d2_reset_sync;
    assign d4_reset = scan_mode ? !rst_d4_n : d4_reset_sync;

    // CORE COPIES OF THE DIVIDED RESETS
    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            d2_reset_core <= 1'b1;
            d4_reset_core <= 1'b1;
        end else begin
            if (d2_load) begin
                d2_reset_core <= d2_reset;
            end
            if (d4_load) begin
                d4_reset_core <= d4_reset;
            end
        end
    end

endmodule
