`timescale 1ns/1ps

// Compiled as a second top beside dsrx_tb, never in the sign-off bench, because it names the
// design's internal hierarchy, which the netlists do not keep.
`ifndef FILL_ROOT
`define FILL_ROOT dsrx_tb.dut
`endif

`ifndef FILL_CYCLE
`define FILL_CYCLE dsrx_tb.bus.cycle
`endif

`ifdef FILL_PROBE_BAD
`define FILL_HANDOVER `FILL_ROOT.u_reorder_missing
`else
`define FILL_HANDOVER `FILL_ROOT.u_reorder
`endif

module dsrx_fill_probe;
    localparam int ARRAYS = 13;

    string name [ARRAYS];
    string instance_path [ARRAYS];
    int width [ARRAYS];
    int depth [ARRAYS];
    int peak [ARRAYS];

    initial begin
        foreach (peak[i])
            peak[i] = 0;

        // ARRAY TABLE
        name[0] = "payload_fifo";
        instance_path[0] = "u_bufmgr.u_payload_fifo.storage";
        width[0] = $bits(`FILL_ROOT.u_bufmgr.u_payload_fifo.storage[0]);
        depth[0] = $size(`FILL_ROOT.u_bufmgr.u_payload_fifo.storage);

        name[1] = "decision_fifo";
        instance_path[1] = "u_bufmgr.u_decision_fifo.storage";
        width[1] = $bits(`FILL_ROOT.u_bufmgr.u_decision_fifo.storage[0]);
        depth[1] = $size(`FILL_ROOT.u_bufmgr.u_decision_fifo.storage);

        name[2] = "request_queue";
        instance_path[2] = "u_config.queue_entry";
        width[2] = $bits(`FILL_ROOT.u_config.queue_entry[0]);
        depth[2] = $size(`FILL_ROOT.u_config.queue_entry);

        name[3] = "reply_buffer";
        instance_path[3] = "u_config.reply_word";
        width[3] = $bits(`FILL_ROOT.u_config.reply_word[0]);
        depth[3] = $size(`FILL_ROOT.u_config.reply_word);

        name[4] = "order_queue";
        instance_path[4] = "u_reorder.order_entry";
        width[4] = $bits(`FILL_ROOT.u_reorder.order_entry[0]);
        depth[4] = $size(`FILL_ROOT.u_reorder.order_entry);

        name[5] = "handover_queue";
        instance_path[5] = "u_reorder.handover_entry";
        width[5] = $bits(`FILL_HANDOVER.handover_entry[0]);
        depth[5] = $size(`FILL_HANDOVER.handover_entry);
`ifdef FILL_DEPTH_BAD
        depth[5] = 2;
`endif

        name[6] = "scq_word_fifo";
        instance_path[6] = "u_queue.u_scq_data.storage";
        width[6] = $bits(`FILL_ROOT.u_queue.u_scq_data.storage[0]);
        depth[6] = $size(`FILL_ROOT.u_queue.u_scq_data.storage);

        name[7] = "ofdm_word_fifo";
        instance_path[7] = "u_queue.u_ofdm_data.storage";
        width[7] = $bits(`FILL_ROOT.u_queue.u_ofdm_data.storage[0]);
        depth[7] = $size(`FILL_ROOT.u_queue.u_ofdm_data.storage);

        // Rate, phase and underflow count of each entry
        name[8] = "pacing_ring";
        instance_path[8] = "u_scq_release.rate/accumulator/underflows";
        width[8] = $bits(`FILL_ROOT.u_scq_release.rate[0]) + $bits(`FILL_ROOT.u_scq_release.accumulator[0]) +
                   $bits(`FILL_ROOT.u_scq_release.underflows[0]);
        depth[8] = $size(`FILL_ROOT.u_scq_release.rate);

        name[9] = "scq_release_fifo";
        instance_path[9] = "u_scq_release.fifo_data";
        width[9] = $bits(`FILL_ROOT.u_scq_release.fifo_data[0]);
        depth[9] = $size(`FILL_ROOT.u_scq_release.fifo_data);

        // Data, keep, channel, first and last of each entry
        name[10] = "ofdm_release_fifo";
        instance_path[10] = "u_ofdm_release.fifo_data/keep/channel/first/last";
        width[10] = $bits(`FILL_ROOT.u_ofdm_release.fifo_data[0]) + $bits(`FILL_ROOT.u_ofdm_release.fifo_keep[0]) + 3;
        depth[10] = $size(`FILL_ROOT.u_ofdm_release.fifo_data);

        // Head, tail, next link and count of each SC-QAM channel
        name[11] = "scq_chains";
        instance_path[11] = "u_queue.u_scq_engine.head/tail/info_next/ready_count";
        width[11] = $bits(`FILL_ROOT.u_queue.u_scq_engine.head[0]) + $bits(`FILL_ROOT.u_queue.u_scq_engine.tail[0]) +
                    $bits(`FILL_ROOT.u_queue.u_scq_engine.info_next[0]) +
                    $bits(`FILL_ROOT.u_queue.u_scq_engine.ready_count[0]);
        depth[11] = $size(`FILL_ROOT.u_queue.u_scq_engine.head);

        // Held cells and quota of each built channel
        name[12] = "cell_accounts";
        instance_path[12] = "u_bufmgr.g_channel[*].g_built.held/limit";
        width[12] = 2 * $bits(`FILL_ROOT.u_bufmgr.cells_held[0]);
        depth[12] = `FILL_ROOT.NUM_CHANNELS;
    end

    // CORE DOMAIN
    int scq_chains_used;
    int accounts_used;

    // Counts are sampled only out of the core reset, whose release clears every one of them.
    wire running = `FILL_ROOT.core_reset_n === 1'b1;

    always @(posedge `FILL_ROOT.clk_core) if (running) begin
        scq_chains_used = 0;
        foreach (`FILL_ROOT.u_queue.u_scq_engine.nonempty[i])
            if (`FILL_ROOT.u_queue.u_scq_engine.nonempty[i] === 1'b1)
                scq_chains_used++;
        accounts_used = 0;
        for (int c = 0; c < 32; c++)
            if (`FILL_ROOT.u_bufmgr.cells_held[c] !== 9'd0)
                accounts_used++;

        track(0, `FILL_ROOT.u_bufmgr.u_payload_fifo.stored);
        track(1, `FILL_ROOT.u_bufmgr.u_decision_fifo.stored);
        track(2, `FILL_ROOT.u_config.queue_count);
        track(3, `FILL_ROOT.u_config.reply_count);
        track(4, `FILL_ROOT.u_reorder.order_count);
        track(5, `FILL_HANDOVER.handover_count);
        track(6, `FILL_ROOT.u_queue.u_scq_data.stored);
        track(7, `FILL_ROOT.u_queue.u_ofdm_data.stored);
        track(11, scq_chains_used);
        track(12, accounts_used);
    end

    // REFUSED PUSHES
    // A push that finds its array full. The FIFO modules and the command queue refuse it, and the
    // queues kept by credits or guards would overwrite an entry. A word is lost either way, so
    // every one fails. The pacing ring, the SC-QAM chains and the cell accounts hold one entry
    // per channel and take no push. An X counts as a refused push.
    int refused [ARRAYS] = '{default: 0};
    bit pushed [ARRAYS] = '{0: 1, 1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1, 9: 1, 10: 1, default: 0};

    function automatic void refuse(int index, logic full_push);
        if (full_push !== 1'b0)
            refused[index]++;
    endfunction

    always @(posedge `FILL_ROOT.clk_core) if (running) begin
        refuse(0, `FILL_ROOT.u_bufmgr.u_payload_fifo.push &&
                  `FILL_ROOT.u_bufmgr.u_payload_fifo.stored == `FILL_ROOT.u_bufmgr.u_payload_fifo.DEPTH);
        refuse(1, `FILL_ROOT.u_bufmgr.u_decision_fifo.push &&
                  `FILL_ROOT.u_bufmgr.u_decision_fifo.stored == `FILL_ROOT.u_bufmgr.u_decision_fifo.DEPTH);
        refuse(2, `FILL_ROOT.u_config.command_valid && `FILL_ROOT.u_config.queue_full);
        refuse(3, `FILL_ROOT.u_config.reply_push &&
                  int'(`FILL_ROOT.u_config.reply_count) + 2 > depth[3] + int'(`FILL_ROOT.u_config.rsp_load));
        refuse(4, `FILL_ROOT.u_reorder.push_count != 2'd0 &&
                  int'(`FILL_ROOT.u_reorder.order_count) + int'(`FILL_ROOT.u_reorder.push_count) >
                  depth[4] + int'(`FILL_ROOT.u_reorder.order_pop));
        refuse(5, `FILL_HANDOVER.tag2_valid &&
                  int'(`FILL_HANDOVER.handover_count) + 1 > depth[5] + int'(`FILL_HANDOVER.handover_pop));
        refuse(6, `FILL_ROOT.u_queue.u_scq_data.push &&
                  `FILL_ROOT.u_queue.u_scq_data.stored == `FILL_ROOT.u_queue.u_scq_data.DEPTH);
        refuse(7, `FILL_ROOT.u_queue.u_ofdm_data.push &&
                  `FILL_ROOT.u_queue.u_ofdm_data.stored == `FILL_ROOT.u_queue.u_ofdm_data.DEPTH);
    end

    always @(posedge `FILL_ROOT.u_scq_release.clk) if (running)
        refuse(9, `FILL_ROOT.u_scq_release.fifo_write &&
                  int'(`FILL_ROOT.u_scq_release.fifo_count) + 1 > depth[9] + int'(`FILL_ROOT.u_scq_release.fifo_read));

    always @(posedge `FILL_ROOT.u_ofdm_release.clk) if (running)
        refuse(10, `FILL_ROOT.u_ofdm_release.response_write &&
                   int'(`FILL_ROOT.u_ofdm_release.fifo_count) + 1 > depth[10] + int'(`FILL_ROOT.u_ofdm_release.fifo_read));

    // GUARD EVENTS
    // Hits dropped at entry, cycles in which a scan or resynchronization waits for room, scans
    // that release held packets (a timeout), and headers that release a run behind their own slot
    // (a gap fill).
    localparam int EVENTS = 5;
    string event_name [EVENTS] = '{"shed", "scan_wait", "resync_wait", "timeout_release", "gap_fill"};
    int event_count [EVENTS] = '{default: 0};

    wire entry_free = `FILL_ROOT.u_reorder.entry_open && !`FILL_ROOT.u_reorder.take_lookup &&
                      !`FILL_ROOT.u_reorder.state_read_request && !`FILL_ROOT.u_reorder.release_room;
    wire s4_scan = `FILL_ROOT.u_reorder.s4_valid && `FILL_ROOT.u_reorder.s4_kind == 3'd2;
    wire s4_header = `FILL_ROOT.u_reorder.s4_valid && `FILL_ROOT.u_reorder.s4_kind == 3'd1;

    always @(posedge `FILL_ROOT.clk_core) if (running) begin
        if (`FILL_ROOT.u_reorder.s3_shed === 1'b1)
            event_count[0]++;
        if (scan_waits === 1'b1)
            event_count[1]++;
        if (resync_waits === 1'b1)
            event_count[2]++;
        if (s4_scan === 1'b1 && (`FILL_ROOT.u_reorder.s4_push_release || `FILL_ROOT.u_reorder.s4_push_advance) === 1'b1)
            event_count[3]++;
        if (s4_header === 1'b1 && `FILL_ROOT.u_reorder.s4_push_advance === 1'b1 &&
                $countones(`FILL_ROOT.u_reorder.s4_advance_mask) > 1)
            event_count[4]++;
    end

    wire scan_waits = entry_free && `FILL_ROOT.u_reorder.resync_pending == 32'd0 && `FILL_ROOT.u_reorder.scan_pending;
    wire resync_waits = entry_free && `FILL_ROOT.u_reorder.resync_pending != 32'd0;
    wire s4_resync = `FILL_ROOT.u_reorder.s4_valid && `FILL_ROOT.u_reorder.s4_kind == 3'd3;

    // RELEASE BURSTS
    // A burst starts at a commit that releases 8 slots or more and ends 256 cycles after the last
    // such commit. One line gives its releases, the peak of the ordered queue, the cycles in which
    // scans and resynchronizations waited for room, and the hits dropped at entry.
    localparam int BURST_TAIL = 256;
    int burst_left = 0;
    int burst_peak;
    int burst_scan_waits;
    int burst_resync_waits;
    int burst_sheds;
    int burst_slots;
    string burst_text;
    string release_kind;

    always @(posedge `FILL_ROOT.clk_core) if (running) begin
        burst_slots = 0;
        if ((s4_scan || s4_header || s4_resync) === 1'b1) begin
            if (`FILL_ROOT.u_reorder.s4_push_release === 1'b1)
                burst_slots += $countones(`FILL_ROOT.u_reorder.s4_release_mask);
            if (`FILL_ROOT.u_reorder.s4_push_advance === 1'b1)
                burst_slots += $countones(`FILL_ROOT.u_reorder.s4_advance_mask);
        end
        if (burst_slots >= 8) begin
            if (burst_left == 0) begin
                burst_text = "";
                burst_peak = 0;
                burst_scan_waits = 0;
                burst_resync_waits = 0;
                burst_sheds = 0;
            end
            release_kind = s4_scan === 1'b1 ? "timeout" : s4_resync === 1'b1 ? "resync" : "header";
            burst_text = {burst_text, $sformatf(" %s ch %0d %0d slots at %0d,", release_kind,
                                                `FILL_ROOT.u_reorder.s4_channel, burst_slots, `FILL_CYCLE)};
            burst_left = BURST_TAIL;
        end
        if (burst_left > 0) begin
            if (`FILL_ROOT.u_reorder.order_count > burst_peak)
                burst_peak = `FILL_ROOT.u_reorder.order_count;
            burst_scan_waits += scan_waits === 1'b1;
            burst_resync_waits += resync_waits === 1'b1;
            burst_sheds += `FILL_ROOT.u_reorder.s3_shed === 1'b1;
            burst_left--;
            if (burst_left == 0)
                $display("BURST%s order peak %0d, scan waits %0d, resync waits %0d, drops at entry %0d",
                         burst_text, burst_peak, burst_scan_waits, burst_resync_waits, burst_sheds);
        end
    end

    // DIVIDED DOMAINS
    int ring_used;

    always @(posedge `FILL_ROOT.u_scq_release.clk) if (running) begin
        ring_used = 0;
        foreach (`FILL_ROOT.u_scq_release.rate[i])
            if (`FILL_ROOT.u_scq_release.rate[i] !== 24'd0)
                ring_used++;
        track(8, ring_used);
        track(9, `FILL_ROOT.u_scq_release.fifo_count);
    end

    always @(posedge `FILL_ROOT.u_ofdm_release.clk)
        if (running)
            track(10, `FILL_ROOT.u_ofdm_release.fifo_count);

    // An X in a count is taken as above any depth, so it cannot pass unseen.
    function automatic void track(int index, logic [31:0] occupancy);
        int value = $isunknown(occupancy) ? 32'h7FFF_FFFF : int'(occupancy);
        if (value > peak[index])
            peak[index] = value;
    endfunction

    // REPORT
    final begin
        foreach (name[i]) begin
            $display("FILL %s %s width %0d depth %0d peak %0d", name[i], instance_path[i], width[i], depth[i], peak[i]);
            if (peak[i] > depth[i])
                $error("FILL %s peak %0d exceeds its built depth %0d", name[i], peak[i], depth[i]);
        end
        foreach (name[i])
            if (pushed[i]) begin
                $display("REFUSED %s %0d", name[i], refused[i]);
                if (refused[i] != 0)
                    $error("FILL %s refused %0d pushes while full", name[i], refused[i]);
            end
        foreach (event_name[i])
            $display("EVENT %s %0d", event_name[i], event_count[i]);
    end
endmodule
