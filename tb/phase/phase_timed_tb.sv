// Timed check of the divided clocks against clk_core at the tree leaves of the final netlist.
`timescale 1ns / 1ps
`default_nettype none

module phase_timed_tb;

localparam real PERIOD = 8.138;
localparam real HALF_PERIOD = PERIOD / 2.0;
localparam real START = 40.0;           // clock held low while the netlist settles from X
localparam int RESTART_EDGES = 4;       // first core edge after release to the restart
localparam int RESET_CYCLES = 12;
localparam real INSERTION_TOLERANCE = 0.1;  // simulated against static leaf arrival, to catch a path left unannotated
localparam int MAX_EDGES = 4096;
localparam int MAX_CASES = 16;
localparam int CORE = 0;
localparam int D2 = 1;
localparam int D4 = 2;

real limit_ns = 0.6;
int restart_edges = RESTART_EDGES;

// DUT
reg clk_core = 1'b0;
reg rst_core_n = 1'b0;
reg [63:0] s_axis_tdata = '0;
reg [7:0] s_axis_tkeep = '0;
reg s_axis_tlast = 1'b0;
reg s_axis_tvalid = 1'b0;
wire s_axis_tready;
wire scq_clk;
wire ofdm_clk;
wire [7:0] scan_out;

dsrx dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_d2_n      (rst_core_n),
    .rst_d4_n      (rst_core_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .rsp_tdata     (),
    .rsp_tlast     (),
    .rsp_tvalid    (),
    .rsp_tready    (1'b1),
    .scq_clk       (scq_clk),
    .scq_data      (),
    .scq_channel   (),
    .scq_sop       (),
    .scq_eop       (),
    .scq_valid     (),
    .scq_ready     (1'b1),
    .ofdm_clk      (ofdm_clk),
    .ofdm_data     (),
    .ofdm_keep     (),
    .ofdm_channel  (),
    .ofdm_first    (),
    .ofdm_last     (),
    .ofdm_valid    (),
    .ofdm_ready    (1'b1)
);

// LEAVES
`include "phase_leaves.svh"

// CORE CLOCK
// Edges are counted at the port. A leaf edge belongs to the latest port edge, since every
// insertion delay is well below one period.
int port_edge = -1;
realtime port_time [MAX_EDGES];

initial begin
    #(START);
    forever begin
        clk_core = 1'b1;
        #(HALF_PERIOD);
        clk_core = 1'b0;
        #(HALF_PERIOD);
    end
end

always @(posedge clk_core) begin
    port_edge++;
    if (port_edge < MAX_EDGES)
        port_time[port_edge] = $realtime;
end

// LEAF EDGES
// Each leaf keeps its rises for the last four port edges, so that an edge is checked once the
// next one has settled.
int rise_edge [LEAF_COUNT][4];
int rise_count [LEAF_COUNT][4];
realtime rise_time [LEAF_COUNT][4];
logic leaf_previous [LEAF_COUNT];
bit armed = 0;
int unknown_changes = 0;

initial
    for (int index = 0; index < LEAF_COUNT; index++) begin
        leaf_previous[index] = 1'bx;
        for (int slot = 0; slot < 4; slot++)
            rise_edge[index][slot] = -1;
    end

function automatic void leaf_change(int index, logic value);
    int slot;
    if (value === 1'b1 && leaf_previous[index] === 1'b0 && port_edge >= 0) begin
        slot = port_edge & 3;
        if (rise_edge[index][slot] != port_edge) begin
            rise_edge[index][slot] = port_edge;
            rise_count[index][slot] = 0;
        end
        rise_count[index][slot]++;
        rise_time[index][slot] = $realtime;
    end else if ($isunknown(value) && armed) begin
        unknown_changes++;
        fault($sformatf("leaf %s went to %b", LEAF_NAME[index], value));
    end
    leaf_previous[index] = value;
endfunction

for (genvar index = 0; index < LEAF_COUNT; index++) begin : g_leaf
    always @(leaf[index])
        leaf_change(index, leaf[index]);
end

function automatic int rises(int index, int edge_index);
    int slot = edge_index & 3;
    return rise_edge[index][slot] == edge_index ? rise_count[index][slot] : 0;
endfunction

function automatic realtime rise_at(int index, int edge_index);
    return rise_time[index][edge_index & 3];
endfunction

// CASES
string case_name [MAX_CASES];
int case_count = 0;
int case_edges [MAX_CASES][3];
int case_pairs [MAX_CASES];
int case_faults [MAX_CASES];
int case_restarts [MAX_CASES];
real case_worst [MAX_CASES][3];
string case_worst_pair [MAX_CASES];
int faults = 0;

task automatic begin_case(string name);
    case_name[case_count] = name;
    case_worst[case_count] = '{0.0, 0.0, 0.0};
    case_worst_pair[case_count] = "-";
    case_count++;
endtask

function automatic void fault(string message);
    faults++;
    if (case_count > 0)
        case_faults[case_count - 1]++;
    if (faults <= 40)
        $display("FAULT %0.3f ns edge %0d: %s", $realtime, port_edge, message);
endfunction

// RESET WINDOW
// assert_edge is the first port edge after the reset is asserted, release_edge the first after
// it is released. The dividers still run at assert_edge and then finish the clk_d4 period that
// holds it, which ends at run_out_end. After that they stay low until the restart.
int assert_edge = -1000;
int release_edge = 1 << 30;
int run_out_end = -1000;
bit restart_pending [3] = '{0, 1, 1};
int last_rise [3] = '{0, -1000, -1000};
int period_edges [3] = '{1, 2, 4};

// EDGE CHECK
// Each port edge is checked half a period after the next one, when all its leaf edges are in.
function automatic void check_edge(int edge_index);
    int count;
    int present [3];
    int current = case_count - 1;
    real offset;
    int gap;
    bit running;
    bit restart;
    bit expected;

    // Every probed leaf of a domain rises, or none does, and never twice.
    for (int domain = CORE; domain <= D4; domain++) begin
        int leaves;
        int rose;
        leaves = 0;
        rose = 0;
        for (int index = 0; index < LEAF_COUNT; index++)
            if (LEAF_DOMAIN[index] == domain) begin
                count = rises(index, edge_index);
                leaves++;
                if (count > 1)
                    fault($sformatf("%s rose %0d times in one core cycle", LEAF_NAME[index], count));
                if (count > 0)
                    rose++;
            end
        if (rose != 0 && rose != leaves)
            fault($sformatf("only %0d of %0d leaves of domain %0d rose at edge %0d", rose, leaves, domain,
                            edge_index));
        present[domain] = rose == leaves;
    end
    if (!present[CORE])
        fault($sformatf("core leaves missed edge %0d", edge_index));
    if (present[D4] && !present[D2])
        fault($sformatf("clk_d4 rose without clk_d2 at edge %0d", edge_index));

    // Offsets against every probed core leaf of the same edge
    for (int domain = D2; domain <= D4; domain++) begin
        if (!present[domain])
            continue;
        case_edges[current][domain]++;
        for (int index = 0; index < LEAF_COUNT; index++) begin
            if (LEAF_DOMAIN[index] != domain)
                continue;
            for (int core = 0; core < LEAF_COUNT; core++) begin
                if (LEAF_DOMAIN[core] != CORE)
                    continue;
                offset = rise_at(index, edge_index) - rise_at(core, edge_index);
                case_pairs[current]++;
                if (magnitude(offset) > magnitude(case_worst[current][domain]))
                    case_worst[current][domain] = offset;
                if (magnitude(offset) > magnitude(case_worst[current][CORE])) begin
                    case_worst[current][CORE] = offset;
                    case_worst_pair[current] = $sformatf("%s against %s", LEAF_NAME[index], LEAF_NAME[core]);
                end
                if (magnitude(offset) > limit_ns)
                    fault($sformatf("%s rose %0.3f ns from %s (limit %0.3f)", LEAF_NAME[index], offset,
                                    LEAF_NAME[core], limit_ns));
            end
        end
    end
    if (present[CORE])
        case_edges[current][CORE]++;

    // Edge pattern of each divided clock
    if (edge_index == assert_edge)
        run_out_end = (present[D4] ? edge_index : last_rise[D4]) + 3;
    for (int domain = D2; domain <= D4; domain++) begin
        gap = edge_index - last_rise[domain];
        restart = restart_pending[domain] && edge_index == release_edge + restart_edges;
        running = !restart_pending[domain] || edge_index < assert_edge || edge_index <= run_out_end;
        expected = restart || (running && gap == period_edges[domain]);
        if (present[domain] && !expected)
            fault($sformatf("%s rose %0d core edges after its last rise, at edge %0d (reset from edge %0d to %0d)",
                            domain == D2 ? "clk_d2" : "clk_d4", gap, edge_index, assert_edge, release_edge));
        if (!present[domain] && expected)
            fault($sformatf("%s missed edge %0d, %0d core edges after its last rise (reset from edge %0d to %0d)",
                            domain == D2 ? "clk_d2" : "clk_d4", edge_index, gap, assert_edge, release_edge));
        if (present[domain] || expected)
            last_rise[domain] = edge_index;
        if (restart) begin
            restart_pending[domain] = 0;
            if (domain == D4) begin
                case_restarts[current]++;
                armed = 1;
            end
        end
    end
endfunction

function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
endfunction

always @(negedge clk_core)
    if (port_edge >= 1 && case_count > 0)
        check_edge(port_edge - 1);

// RESETS
// The reset changes on the falling core edge, clear of the synchronizer's recovery window.
realtime assert_time;

task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    assert_time = $realtime;
    assert_edge = port_edge + 1;
    release_edge = 1 << 30;
    run_out_end = 1 << 30;
    restart_pending = '{0, 1, 1};
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    release_edge = port_edge + 1;
    $display("reset asserted at %0.3f ns before edge %0d, clk_d4 phase %0d, released before edge %0d", assert_time,
             assert_edge, (assert_edge - last_rise[D4]) % 4, release_edge);
endtask

task automatic wait_edges(int count);
    repeat (count) @(negedge clk_core);
endtask

// Waits until the check of a clk_d4 edge, then for the given number of core edges.
task automatic after_d4_edge(int edges);
    int seen = last_rise[D4];
    while (last_rise[D4] == seen)
        @(negedge clk_core);
    wait_edges(edges);
endtask

// INGRESS
// Beats change on the falling core edge, inside the input budget from the mean core leaf edge, and
// a beat is taken when tready is high at the earliest core leaf.
logic [63:0] beat_data [$];
logic [7:0] beat_keep [$];
bit beat_last [$];
int frames_sent = 0;
int beats_sent = 0;

function automatic void push_byte(ref logic [7:0] bytes [$], input int value);
    bytes.push_back(8'(value));
endfunction

function automatic void queue_frame(logic [31:0] session, int sequence_number, int payload_bytes);
    logic [7:0] bytes [$];
    logic [63:0] word;
    logic [7:0] keep;
    int beats;
    for (int index = 0; index < 6; index++)
        push_byte(bytes, 8'h02 + index);
    for (int index = 0; index < 6; index++)
        push_byte(bytes, 8'h10 + index);
    push_byte(bytes, 8'h08);
    push_byte(bytes, 8'h00);
    push_byte(bytes, 8'h45);
    push_byte(bytes, 8'h00);
    push_byte(bytes, (payload_bytes + 28) >> 8);
    push_byte(bytes, payload_bytes + 28);
    push_byte(bytes, sequence_number >> 8);
    push_byte(bytes, sequence_number);
    push_byte(bytes, 8'h40);
    push_byte(bytes, 8'h00);
    push_byte(bytes, 8'h40);
    push_byte(bytes, 115);
    push_byte(bytes, 8'hBE);
    push_byte(bytes, 8'hEF);
    for (int index = 0; index < 8; index++)
        push_byte(bytes, index < 4 ? 8'h0A : 8'h01 + index);
    for (int index = 3; index >= 0; index--)
        push_byte(bytes, session >> (8 * index));
    push_byte(bytes, 8'hC0);
    push_byte(bytes, 8'h5A);
    push_byte(bytes, sequence_number >> 8);
    push_byte(bytes, sequence_number);
    for (int index = 0; index < payload_bytes; index++)
        push_byte(bytes, index == 0 ? 8'h47 : 8'(index * 37 + sequence_number));
    beats = (bytes.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
        word = '0;
        keep = '0;
        for (int lane = 0; lane < 8; lane++)
            if (8 * beat + lane < bytes.size()) begin
                word[8 * lane +: 8] = bytes[8 * beat + lane];
                keep[lane] = 1'b1;
            end
        beat_data.push_back(word);
        beat_keep.push_back(keep);
        beat_last.push_back(beat == beats - 1);
    end
    frames_sent++;
endfunction

bit beat_taken = 0;

always @(posedge leaf[0])
    beat_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && rst_core_n;

always @(negedge clk_core) begin
    if (beat_taken && beat_data.size() > 0) begin
        void'(beat_data.pop_front());
        void'(beat_keep.pop_front());
        void'(beat_last.pop_front());
        beats_sent++;
    end
    beat_taken = 0;
    if (!rst_core_n) begin
        beat_data.delete();
        beat_keep.delete();
        beat_last.delete();
    end
    s_axis_tvalid = beat_data.size() > 0;
    s_axis_tdata = beat_data.size() > 0 ? beat_data[0] : '0;
    s_axis_tkeep = beat_keep.size() > 0 ? beat_keep[0] : '0;
    s_axis_tlast = beat_last.size() > 0 ? beat_last[0] : 1'b0;
end

task automatic send_frames(int count, int first_sequence);
    for (int index = 0; index < count; index++)
        queue_frame(32'h0001_0000 + 32'(index * 7919), first_sequence + index, 188 * (1 + index % 3));
endtask

// Insertion of every leaf from its port edge, taken at the first clk_d4 restart.
real first_insertion [LEAF_COUNT];
bit insertion_taken = 0;

always @(negedge clk_core)
    if (armed && !insertion_taken) begin
        for (int index = 0; index < LEAF_COUNT; index++)
            first_insertion[index] = rise_at(index, last_rise[D4]) - port_time[last_rise[D4]];
        insertion_taken = 1;
    end

// REPORT
task automatic report();
    string domain_name [3] = '{"clk_core", "clk_d2", "clk_d4"};
    int insertion_faults = 0;
    $display("");
    $display("leaf insertion at the first restart against the static timing of the corner (ns)");
    $display("%s %8s %8s %7s  %s", pad("clock", 8), "sim", "timing", "diff", "leaf");
    for (int index = 0; index < LEAF_COUNT; index++) begin
        $display("%s %8.3f %8.3f %7.3f  %s", pad(domain_name[LEAF_DOMAIN[index]], 8), first_insertion[index],
                 LEAF_ARRIVAL[index], first_insertion[index] - LEAF_ARRIVAL[index], LEAF_NAME[index]);
        if (magnitude(first_insertion[index] - LEAF_ARRIVAL[index]) > INSERTION_TOLERANCE)
            insertion_faults++;
    end
    if (insertion_faults > 0) begin
        faults += insertion_faults;
        $display("FAULT %0d leaves differ from the static timing by more than %0.3f ns", insertion_faults,
                 INSERTION_TOLERANCE);
    end

    $display("");
    $display("phase check at the %0s corner, limit %0.3f ns, restart %0d core edges after release, %0d probed leaves",
             LEAF_CORNER, limit_ns, restart_edges, LEAF_COUNT);
    $display("%s %6s %6s %6s %7s %7s %7s %6s  %s", pad("case", 16), "core", "clk_d2", "clk_d4", "pairs", "d2 ns",
             "d4 ns", "result", "worst pair");
    for (int index = 0; index < case_count; index++)
        $display("%s %6d %6d %6d %7d %7.3f %7.3f %6s  %s", pad(case_name[index], 16), case_edges[index][CORE],
                 case_edges[index][D2], case_edges[index][D4], case_pairs[index], case_worst[index][D2],
                 case_worst[index][D4], case_faults[index] == 0 && case_edges[index][D4] > 0 ? "PASS" : "FAIL",
                 case_worst_pair[index]);
    $display("restarts %0d, frames %0d, beats taken %0d, X on a leaf after the first restart %0d",
             total_restarts(), frames_sent, beats_sent, unknown_changes);
    if (faults == 0 && total_restarts() == case_count && unknown_changes == 0) begin
        $display("PHASE TIMED PASS");
    end else begin
        $display("PHASE TIMED FAIL (%0d faults)", faults);
        $error("phase check failed");
    end
    $finish;
endtask

function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
        padded = {padded, " "};
    return padded;
endfunction

function automatic int total_restarts();
    int total = 0;
    for (int index = 0; index < case_count; index++)
        total += case_restarts[index];
    return total;
endfunction

// SEQUENCE
initial begin
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("restart_edges=%d", restart_edges));

    // First release, from X
    begin_case("start");
    wait_edges(16);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_edge = port_edge + 1;
    wait_edges(40);

    // (a) reset asserted and released at each phase of clk_d4
    for (int phase = 0; phase < 4; phase++) begin
        begin_case($sformatf("release_phase_%0d", phase));
        after_d4_edge(phase);
        core_reset(RESET_CYCLES);
        wait_edges(30);
    end

    // (b) one-cycle pulse at each phase of clk_d4
    for (int phase = 0; phase < 4; phase++) begin
        begin_case($sformatf("pulse_phase_%0d", phase));
        after_d4_edge(phase);
        core_reset(1);
        wait_edges(30);
    end

    // (c) reset in the middle of ingress traffic, then traffic again
    begin_case("traffic_reset");
    send_frames(6, 100);
    wait_until_beats(40);
    core_reset(RESET_CYCLES);
    wait_edges(8);
    send_frames(4, 200);
    wait_until_beats(beats_sent + beat_data.size());
    wait_edges(20);

    report();
end

task automatic wait_until_beats(int count);
    int limit;
    limit = port_edge + 3000;
    while (beats_sent < count && port_edge < limit)
        @(negedge clk_core);
    if (beats_sent < count)
        fault($sformatf("only %0d of %0d ingress beats taken", beats_sent, count));
endtask

endmodule

`default_nettype wire
