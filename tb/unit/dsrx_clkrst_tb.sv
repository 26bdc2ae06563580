// Reset, restart and phase testbench for the clock and reset unit.
`timescale 1ns/1ps
module dsrx_clkrst_tb;

    localparam real PERIOD = 8.138;
    localparam real SCAN_PERIOD = 40.0;
    localparam real TOLERANCE = 0.01;
    localparam int  RESTART_EDGES = 4;

    reg clk_core_in = 1'b0;
    reg scan_clk = 1'b0;
    reg scan_mode = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_d2_n = 1'b0;
    reg rst_d4_n = 1'b0;

    wire clk_core;
    wire clk_d2;
    wire clk_d4;
    wire core_reset_n;
    wire d2_reset;
    wire d4_reset;
    wire d2_reset_core;
    wire d4_reset_core;
    wire d2_load;
    wire d4_load;

    always #(PERIOD / 2.0) clk_core_in = ~clk_core_in;

    dsrx_clkrst dut (
        .clk_core_in   (clk_core_in),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .rst_core_n    (rst_core_n),
        .rst_d2_n      (rst_d2_n),
        .rst_d4_n      (rst_d4_n),
        .clk_core      (clk_core),
        .clk_d2        (clk_d2),
        .clk_d4        (clk_d4),
        .core_reset_n  (core_reset_n),
        .d2_reset      (d2_reset),
        .d4_reset      (d4_reset),
        .d2_reset_core (d2_reset_core),
        .d4_reset_core (d4_reset_core),
        .d2_load       (d2_load),
        .d4_load       (d4_load)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, what);
    endtask

    // Checks start with the first core reset from the testbench, before which any state is legal.
    reg  armed = 1'b0;

    always @(negedge core_reset_n) if (!rst_core_n) armed = 1'b1;

    // PULSE WIDTHS AND EDGE ALIGNMENT
    real last_core_rise = -1.0;
    real d2_rise_time = -1.0;
    real d2_fall_time = -1.0;
    real d4_rise_time = -1.0;
    real d4_fall_time = -1.0;
    int  d2_rises = 0;
    int  d4_rises = 0;
    int  d2_rises_in_period = 0;     // includes the coincident rise

    always @(posedge clk_core_in) last_core_rise = $realtime;

    always @(posedge clk_d2) if (armed) begin
        if (!scan_mode) begin
            if ($realtime - last_core_rise > TOLERANCE)
                fail("clk_d2 rise away from a clk_core edge");
            if (d2_fall_time >= 0.0 && $realtime - d2_fall_time < PERIOD - TOLERANCE)
                fail($sformatf("clk_d2 low pulse of %0.3f ns", $realtime - d2_fall_time));
            d2_rises++;
            d2_rises_in_period++;
        end
        d2_rise_time = $realtime;
    end

    always @(negedge clk_d2) if (armed) begin
        if (!scan_mode && d2_rise_time >= 0.0 && $realtime - d2_rise_time < PERIOD - TOLERANCE)
            fail($sformatf("clk_d2 high pulse of %0.3f ns", $realtime - d2_rise_time));
        d2_fall_time = $realtime;
    end

    always @(posedge clk_d4) if (armed) begin
        if (!scan_mode) begin
            if ($realtime - last_core_rise > TOLERANCE)
                fail("clk_d4 rise away from a clk_core edge");
            if (d4_fall_time >= 0.0 && $realtime - d4_fall_time < 2.0 * PERIOD - TOLERANCE)
                fail($sformatf("clk_d4 low pulse of %0.3f ns", $realtime - d4_fall_time));
            #0.001;
            if ($realtime - d2_rise_time > 2.0 * TOLERANCE || clk_d2 !== 1'b1)
                fail("clk_d4 rise without a coincident clk_d2 rise");
            if (d4_rises > 0 && d2_rises_in_period != 3)
                fail($sformatf("%0d clk_d2 rises in a clk_d4 period", d2_rises_in_period - 1));
            d2_rises_in_period = 1;
            d4_rises++;
        end
        d4_rise_time = $realtime;
    end

    always @(negedge clk_d4) if (armed) begin
        if (!scan_mode && d4_rise_time >= 0.0 &&
            $realtime - d4_rise_time < 2.0 * PERIOD - TOLERANCE)
            fail($sformatf("clk_d4 high pulse of %0.3f ns", $realtime - d4_rise_time));
        d4_fall_time = $realtime;
    end

    // CYCLE CHECKS AT THE CORE FALLING EDGE
    reg  last_d2 = 1'b0;
    reg  last_d4 = 1'b0;
    reg  last_d2_load = 1'b0;
    reg  last_d4_load = 1'b0;
    reg  last_d2_reset = 1'b1;
    reg  last_d4_reset = 1'b1;
    reg  last_d2_reset_core = 1'b1;
    reg  last_d4_reset_core = 1'b1;
    reg  last_core_reset_n = 1'b0;
    int  reset_low_cycles = 0;
    int  release_count = -1;
    int  restarts = 0;

    always @(negedge clk_core_in) begin
        if (armed && !scan_mode && !$isunknown({clk_d2, clk_d4, d2_load, d4_load})) begin
            checks++;

            // The strobes stay low for an edge taken while core reset is asserted.
            if (d2_load !== (clk_d2 && !last_d2 && core_reset_n && last_core_reset_n))
                fail($sformatf("d2_load %b with clk_d2 %b after %b", d2_load, clk_d2, last_d2));
            if (d4_load !== (clk_d4 && !last_d4 && core_reset_n && last_core_reset_n))
                fail($sformatf("d4_load %b with clk_d4 %b after %b", d4_load, clk_d4, last_d4));

            if (core_reset_n === 1'b0) begin
                reset_low_cycles++;
                release_count = 0;
            end else begin
                reset_low_cycles = 0;
                if (release_count >= 0) release_count++;
            end
            if (reset_low_cycles >= 5 && (clk_d2 !== 1'b0 || clk_d4 !== 1'b0))
                fail("divided clocks running deep in core reset");
            if (reset_low_cycles >= 5 && d4_rises > 0 && d2_rises_in_period != 2)
                fail("dividers stopped inside a clk_d4 period");
            if (core_reset_n === 1'b0 && (d2_reset !== 1'b1 || d4_reset !== 1'b1))
                fail("divided-domain reset released during core reset");
            if (core_reset_n === 1'b0 && (d2_reset_core !== 1'b1 || d4_reset_core !== 1'b1))
                fail("core copy of a divided-domain reset released during core reset");

            if (clk_d4 && !last_d4 && release_count > 0) begin
                restarts++;
                if (release_count != RESTART_EDGES)
                    fail($sformatf("restart %0d core edges after release", release_count));
                release_count = -1;
            end

            if (core_reset_n === 1'b1) begin
                if (last_d2_load && d2_reset_core !== last_d2_reset)
                    fail("d2_reset_core did not load d2_reset");
                if (last_d4_load && d4_reset_core !== last_d4_reset)
                    fail("d4_reset_core did not load d4_reset");
                if (!last_d2_load && d2_reset_core !== last_d2_reset_core)
                    fail("d2_reset_core changed without d2_load");
                if (!last_d4_load && d4_reset_core !== last_d4_reset_core)
                    fail("d4_reset_core changed without d4_load");
                if (d2_reset !== last_d2_reset && !(clk_d2 && !last_d2))
                    fail("d2_reset changed away from a clk_d2 edge");
                if (d4_reset !== last_d4_reset && !(clk_d4 && !last_d4))
                    fail("d4_reset changed away from a clk_d4 edge");
            end

            last_d2 = clk_d2;
            last_d4 = clk_d4;
            last_d2_load = d2_load;
            last_d4_load = d4_load;
            last_d2_reset = d2_reset;
            last_d4_reset = d4_reset;
            last_d2_reset_core = d2_reset_core;
            last_d4_reset_core = d4_reset_core;
            last_core_reset_n = core_reset_n;
        end
    end

    // DIVIDED RESET LATENCY
    // A reference pair of flops per domain gives the expected synchronizer output.
    reg [1:0] d2_reference = 2'b11;
    reg [1:0] d4_reference = 2'b11;
    int       d2_reset_changes = 0;
    int       d4_reset_changes = 0;

    always @(posedge clk_d2 or negedge core_reset_n) begin
        if (!core_reset_n) d2_reference <= 2'b11;
        else if (!scan_mode) d2_reference <= {d2_reference[0], !rst_d2_n};
    end

    always @(posedge clk_d4 or negedge core_reset_n) begin
        if (!core_reset_n) d4_reference <= 2'b11;
        else if (!scan_mode) d4_reference <= {d4_reference[0], !rst_d4_n};
    end

    always @(negedge clk_core_in) begin
        if (armed && !scan_mode && core_reset_n === 1'b1) begin
            if (d2_reset !== d2_reference[1]) fail("d2_reset latency");
            if (d4_reset !== d4_reference[1]) fail("d4_reset latency");
        end
    end

    always @(d2_reset) d2_reset_changes++;
    always @(d4_reset) d4_reset_changes++;

    // STIMULUS
    int resets = 0;

    // The stop passes two flops, so the divider takes one more normal step after the
    // assertion of core reset.
    task automatic check_first_step(input int phase);
        reg [1:0] expected;
        case (phase)
            0: expected = 2'b01;
            1: expected = 2'b10;
            2: expected = 2'b00;
            default: expected = 2'b11;
        endcase
        @(posedge clk_core_in);
        #0.5;
        if ({clk_d2, clk_d4} !== expected)
            fail($sformatf("first step after reset at phase %0d gave %b%b", phase, clk_d2, clk_d4));
    endtask

    task automatic core_reset_pulse(input int phase, input real offset, input real width);
        @(posedge clk_d4);
        repeat (phase) @(posedge clk_core_in);
        #(offset);
        rst_core_n = 1'b0;
        fork
            check_first_step(phase);
        join_none
        #(width);
        rst_core_n = 1'b1;
        resets++;
        repeat (24) @(posedge clk_core_in);
    endtask

    task automatic scan_check();
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_core_in);
        scan_mode = 1'b1;
        #1;
        for (int i = 0; i < 16; i++) begin
            scan_clk = i[0];
            rst_core_n = i[1];
            rst_d2_n = i[2];
            rst_d4_n = i[3];
            #(SCAN_PERIOD / 2.0);
            if (clk_core !== scan_clk || clk_d2 !== scan_clk || clk_d4 !== scan_clk)
                fail("scan clock not selected");
            if (core_reset_n !== rst_core_n)
                fail("core reset synchronizer not bypassed");
            if (d2_reset !== !rst_d2_n || d4_reset !== !rst_d4_n)
                fail("divided reset synchronizers not bypassed");
        end

        // The dividers shift on scan_clk during core reset and stop there.
        rst_core_n = 1'b0;
        for (int i = 0; i < 8; i++) begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
        scan_mode = 1'b0;
        d2_rise_time = -1.0;
        d2_fall_time = -1.0;
        d4_rise_time = -1.0;
        d4_fall_time = -1.0;
        rst_d2_n = 1'b1;
        rst_d4_n = 1'b1;
        repeat (6) @(posedge clk_core_in);
        #1;
        rst_core_n = 1'b1;
        resets++;
        repeat (24) @(posedge clk_core_in);
    endtask

    initial begin
        // Power-on reset. The asynchronous resets are modelled on edges, so core_reset_n is
        // first driven high and then made to fall, or a random start state could miss it.
        repeat (3) @(posedge clk_core_in);
        #1 rst_core_n = 1'b0;

        // Start from undefined divider state
        repeat (8) @(posedge clk_core_in);
        #1;
        if (clk_d2 !== 1'b0 || clk_d4 !== 1'b0)
            fail($sformatf("divider undefined after reset (%b%b)", clk_d2, clk_d4));
        rst_core_n = 1'b1;
        resets++;
        repeat (7) @(posedge clk_core_in);
        #2.5 rst_d2_n = 1'b1;
        repeat (5) @(posedge clk_core_in);
        #6.1 rst_d4_n = 1'b1;
        repeat (20) @(posedge clk_core_in);

        // Core reset at every divider phase
        for (int phase = 0; phase < 4; phase++) begin
            core_reset_pulse(phase, 1.0, 10.0 * PERIOD);
            core_reset_pulse(phase, 5.0, 10.0 * PERIOD);
            core_reset_pulse(phase, 1.0, 0.3 * PERIOD);
            core_reset_pulse(phase, 6.0, 0.3 * PERIOD);
            core_reset_pulse(phase, 2.0, 1.2 * PERIOD);
            core_reset_pulse(phase, 3.0, 2.4 * PERIOD);
        end

        // Divided-domain resets
        for (int i = 0; i < 6; i++) begin
            repeat (3 + i) @(posedge clk_core_in);
            #(1.0 + i) rst_d2_n = ~rst_d2_n;
            repeat (5 + 2 * i) @(posedge clk_core_in);
            #(0.5 + i) rst_d4_n = ~rst_d4_n;
        end
        repeat (20) @(posedge clk_core_in);

        scan_check();

        if (restarts != resets)
            fail($sformatf("%0d restarts for %0d core resets", restarts, resets));
        if (d2_reset_changes < 6 || d4_reset_changes < 6 || checks < 800)
            fail("too little activity checked");
        $display("resets %0d, restarts %0d, cycle checks %0d, clk_d2 rises %0d, clk_d4 rises %0d",
                 resets, restarts, checks, d2_rises, d4_rises);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #100us;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
