// Shifts a pseudo-random pattern through every scan chain of the placed netlist.
`timescale 1ns / 10ps
`default_nettype none

module scan_shift_tb;

`include "scan_chains.svh"

localparam real HALF_PERIOD = 20.0;  // 25 MHz scan clock
localparam int SHIFT_CYCLES = MAX_LENGTH + 64;

// DUT
reg scan_clk = 1'b0;
reg [7:0] scan_in = 8'h00;
wire [7:0] scan_out;

dsrx dut (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rst_core_n(1'b1),
    .rst_d2_n(1'b1),
    .rst_d4_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tdata(64'd0),
    .s_axis_tkeep(8'd0),
    .s_axis_tready(),
    .rsp_tready(1'b0),
    .rsp_tvalid(),
    .rsp_tlast(),
    .rsp_tdata(),
    .scq_ready(1'b0),
    .scq_clk(),
    .scq_valid(),
    .scq_sop(),
    .scq_eop(),
    .scq_channel(),
    .scq_data(),
    .ofdm_ready(1'b0),
    .ofdm_clk(),
    .ofdm_valid(),
    .ofdm_first(),
    .ofdm_last(),
    .ofdm_channel(),
    .ofdm_data(),
    .ofdm_keep()
);

// PATTERN
bit pattern [CHAIN_COUNT][SHIFT_CYCLES];
logic observed [CHAIN_COUNT][SHIFT_CYCLES];

function automatic bit [31:0] xorshift(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
endfunction

initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state = 32'h9e3779b9 * (chain + 1);
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            state = xorshift(state);
            pattern[chain][cycle] = state[31];
        end
    end
end

// SHIFT
// scan_out is sampled just before each rising edge, so the bit driven in cycle c is expected in cycle c + length.
initial begin
    #1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            scan_in[chain] = pattern[chain][cycle];
        #(HALF_PERIOD - 1.0);
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            observed[chain][cycle] = scan_out[chain];
        #1.0 scan_clk = 1'b1;
        #HALF_PERIOD scan_clk = 1'b0;
    end
    check();
end

// CHECK
task automatic check();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length = CHAIN_LENGTH[chain];
        int polarity = CHAIN_POLARITY[chain];
        int errors = 0;
        int first_error = -1;
        string word;
        string source = "";
        // A chain whose netlist trace broke takes the polarity of its first bit, and must keep it.
        if (polarity < 0) begin
            polarity = (observed[chain][length] === !pattern[chain][0]) ? 1 : 0;
            source = " (measured)";
        end
        for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
            if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ polarity[0])) begin
                errors++;
                if (first_error < 0)
                    first_error = cycle;
            end
        end
        word = {polarity ? "inverted" : "true", source};
        if (errors == 0)
            $display("chain %0d %s length %0d polarity %s PASS (%0d bits)", chain, CHAIN_DOMAIN[chain], length,
                     word, SHIFT_CYCLES - length);
        else begin
            $display("chain %0d %s length %0d polarity %s FAIL (%0d of %0d bits wrong, first in cycle %0d: %b)",
                     chain, CHAIN_DOMAIN[chain], length, word, errors, SHIFT_CYCLES - length, first_error,
                     observed[chain][first_error]);
            failed_chains++;
        end
    end
    if (failed_chains == 0)
        $display("SCAN SHIFT PASS");
    else begin
        $display("SCAN SHIFT FAIL");
        $error("%0d chains failed", failed_chains);
    end
    $finish;
endtask

endmodule

`default_nettype wire
