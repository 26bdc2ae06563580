// Four-state reset check of the placed netlist: control outputs must leave X soon after reset.
`timescale 1ns / 10ps
`default_nettype none

module reset_x_tb;

localparam real HALF_PERIOD = 4.069;  // clk_core at 8.138 ns
localparam int IDLE_CYCLES = 2;
localparam int RESET_CYCLES = 20;
localparam int RUN_CYCLES = 400;
localparam int CHECK_FROM = IDLE_CYCLES + 10;
localparam int OUTPUT_COUNT = 14;

// DUT
reg clk_core = 1'b0;
reg rst_n = 1'b1;
wire [7:0] scan_out;
wire s_axis_tready;
wire rsp_tvalid;
wire rsp_tlast;
wire scq_clk;
wire scq_valid;
wire scq_sop;
wire scq_eop;
wire [4:0] scq_channel;
wire ofdm_clk;
wire ofdm_valid;
wire ofdm_first;
wire ofdm_last;
wire ofdm_channel;

dsrx dut (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .rst_core_n(rst_n),
    .rst_d2_n(rst_n),
    .rst_d4_n(rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tdata(64'd0),
    .s_axis_tkeep(8'd0),
    .s_axis_tready(s_axis_tready),
    .rsp_tready(1'b0),
    .rsp_tvalid(rsp_tvalid),
    .rsp_tlast(rsp_tlast),
    .rsp_tdata(),
    .scq_ready(1'b0),
    .scq_clk(scq_clk),
    .scq_valid(scq_valid),
    .scq_sop(scq_sop),
    .scq_eop(scq_eop),
    .scq_channel(scq_channel),
    .scq_data(),
    .ofdm_ready(1'b0),
    .ofdm_clk(ofdm_clk),
    .ofdm_valid(ofdm_valid),
    .ofdm_first(ofdm_first),
    .ofdm_last(ofdm_last),
    .ofdm_channel(ofdm_channel),
    .ofdm_data(),
    .ofdm_keep()
);

// CLOCK AND RESET
// The resets start high and fall after two cycles, because the cell models clear on the edge of RESET_B.
// They change on the falling clock edge to keep clear of the race with the rising edge.
int cycle = 0;

always #HALF_PERIOD clk_core = !clk_core;

always @(posedge clk_core)
    cycle <= cycle + 1;

initial begin
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    report();
end

// CLOCK GATE ENABLES
// The enable pin of every clock gate in the netlist, written by scripts/scan_shift.py.
`include "gate_enables.svh"

int gate_first_x = -1;
int gate_last_x = -1;
int gate_x_samples = 0;
int gate_first_index = -1;
bit gate_seen_x [GATE_COUNT];
int gate_x_count = 0;

always @(clk_core) begin
    #1.0;
    if (cycle >= CHECK_FROM)
        for (int index = 0; index < GATE_COUNT; index++)
            if ($isunknown(gate_enable[index])) begin
                if (gate_first_x < 0) begin
                    gate_first_x = cycle;
                    gate_first_index = index;
                end
                gate_last_x = cycle;
                gate_x_samples++;
                if (!gate_seen_x[index]) begin
                    gate_seen_x[index] = 1'b1;
                    gate_x_count++;
                end
            end
end

// X MONITOR
// Outputs are sampled 1 ns after both clock edges, when the zero-delay netlist has settled.
string names [OUTPUT_COUNT] = '{"s_axis_tready", "rsp_tvalid", "rsp_tlast", "scq_valid", "scq_sop", "scq_eop",
                                "scq_channel", "ofdm_valid", "ofdm_first", "ofdm_last", "ofdm_channel", "ofdm_clk",
                                "scq_clk", "scan_out"};
logic [7:0] values [OUTPUT_COUNT];
int first_x [OUTPUT_COUNT];
int last_x [OUTPUT_COUNT];
int x_samples [OUTPUT_COUNT];
logic [7:0] first_value [OUTPUT_COUNT];

initial
    for (int index = 0; index < OUTPUT_COUNT; index++)
        first_x[index] = -1;

always @(clk_core) begin
    #1.0;
    values = '{{7'd0, s_axis_tready}, {7'd0, rsp_tvalid}, {7'd0, rsp_tlast}, {7'd0, scq_valid}, {7'd0, scq_sop},
               {7'd0, scq_eop}, {3'd0, scq_channel}, {7'd0, ofdm_valid}, {7'd0, ofdm_first}, {7'd0, ofdm_last},
               {7'd0, ofdm_channel}, {7'd0, ofdm_clk}, {7'd0, scq_clk}, scan_out};
    if (cycle >= CHECK_FROM)
        for (int index = 0; index < OUTPUT_COUNT; index++)
            if ($isunknown(values[index])) begin
                if (first_x[index] < 0) begin
                    first_x[index] = cycle;
                    first_value[index] = values[index];
                end
                last_x[index] = cycle;
                x_samples[index]++;
            end
end

// REPORT
task automatic report();
    int failed = 0;
    $display("reset asserted in cycle %0d, released in cycle %0d, checked from cycle %0d to %0d", IDLE_CYCLES,
             IDLE_CYCLES + RESET_CYCLES, CHECK_FROM, cycle);
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if (first_x[index] < 0)
            $display("%s clean", names[index]);
        else begin
            $display("%s X first in cycle %0d (%b), last in cycle %0d, %0d samples", names[index], first_x[index],
                     first_value[index], last_x[index], x_samples[index]);
            failed++;
        end
    end
    if (gate_first_x < 0)
        $display("gate_enables clean (%0d clock gates)", GATE_COUNT);
    else begin
        $display("gate_enables X first in cycle %0d at %s, last in cycle %0d, %0d of %0d gates, %0d samples",
                 gate_first_x, GATE_NAME[gate_first_index], gate_last_x, gate_x_count, GATE_COUNT, gate_x_samples);
        failed++;
    end
    if (failed == 0)
        $display("RESET X PASS");
    else begin
        $display("RESET X FAIL");
        $error("%0d outputs or enable groups were X after reset", failed);
    end
    $finish;
endtask

endmodule

`default_nettype wire
