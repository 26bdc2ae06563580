--- a/tb/dsrx_tb.sv
+++ b/tb/dsrx_tb.sv
@@ -2533,7 +2533,7 @@
             int head;
             logic [31:0] values[$];
             logic [63:0] commands[$];
-            watchdog_cycles = 100000;
+            watchdog_cycles = 130000;
             bring_up();
             open_channels(channels);
             set_rates(channels, 262144, 0);
@@ -2625,6 +2625,99 @@
             channels = '{2, 3, 30};
             settle_and_check(0, 1, channels);
             result("guard-fill", take_errors() == mark);
+
+            mark = take_errors();
+            room_race(head + 360);
+            channels = '{30};
+            settle_and_check(0, 1, channels);
+            result("room-race", take_errors() == mark);
+        endtask
+
+        // ROOM RACE
+        // With every quota at 0 and the OFDM port stalled, channel 30 holds all but one cell. Two
+        // 43-byte frames of one cell each follow back to back, then a 1,514-byte frame. Their
+        // headers reach the room check 6 cycles apart, so the second query comes before the first
+        // reservation has reached the free cells. Only the first frame fits. The model allows the
+        // second either way, because the port may free cells early, so the case counts the drops
+        // itself while nothing can leave.
+        task room_race(int seq);
+            int all[$];
+            int addresses[$];
+            logic [31:0] values[$];
+            logic [63:0] commands[$];
+            longint deadline;
+            logic [31:0] free_value;
+            int free_cells;
+            int drops_before;
+            int cells;
+            all_channels(all);
+            set_channel_register(all, CH_QUOTA, 0);
+            ofdm_ready_mode = 2;
+
+            // Fill to one free cell. The OFDM release fetches a few words before the port stalls
+            // it and frees their cells, so the fill is topped up from FREE once that has settled.
+            cells = TOTAL_CELLS - 1;
+            for (int round = 0; round < 4 && cells > 0; round++) begin
+                while (cells > 0) begin
+                    send_packet(30, seq, cells >= 23 ? 1472 : 64 * cells);
+                    seq++;
+                    cells -= cells >= 23 ? 23 : cells;
+                end
+                wait_ingress_idle();
+                wait_cycles(400);
+                read_register(REG_FREE, free_value);
+                free_cells = int'(free_value);
+                cells = free_cells - 1;
+            end
+            if (free_cells != 1)
+                fail($sformatf("room race: FREE reads %0d after the fill, expected 1", free_cells));
+
+            addresses.push_back(channel_register(30, CH_DROPS));
+            read_registers(addresses, values);
+            drops_before = int'(values[0]);
+
+            send_packet(30, seq, 1);
+            send_packet(30, seq + 1, 1);
+            send_packet(30, seq + 2, 1472);
+            wait_ingress_idle();
+            wait_cycles(100);
+
+            // Counts while the port still holds every cell. The reads are sent here rather than
+            // through exchange, so that a missing reply fails with this case's own message first,
+            // where Verilator stops.
+            commands.push_back(command(8'h02, take_tag(), REG_FREE, 0));
+            commands.push_back(command(8'h02, take_tag(), channel_register(30, CH_DROPS), 0));
+            reply_values.delete();
+            reply_tags.delete();
+            send(config_frame(commands));
+            deadline = vif.cycle + 6000;
+            while (reply_values.size() < 2 && vif.cycle < deadline)
+                tick();
+            if (reply_values.size() < 2) begin
+                fail($sformatf("room race: %0d of 2 replies to the reads of FREE and DROPS with the port stalled",
+                               reply_values.size()));
+            end else begin
+                if (reply_values[0] !== 32'd0)
+                    fail($sformatf("room race: FREE reads %0d after two one-cell frames at FREE 1, expected 0",
+                                   reply_values[0]));
+                if (int'(reply_values[1]) - drops_before != 2)
+                    fail($sformatf("room race: channel 30 DROPS rose by %0d with the port stalled, expected 2 (the second one-cell frame and the 1,514-byte frame)",
+                                   int'(reply_values[1]) - drops_before));
+                note($sformatf("room race: FREE %0d and channel 30 DROPS rose by %0d with the port stalled",
+                               reply_values[0], int'(reply_values[1]) - drops_before));
+            end
+            reply_values.delete();
+            reply_tags.delete();
+
+            ofdm_ready_mode = 0;
+            drain(20000);
+            addresses = '{channel_register(30, CH_DROPS)};
+            read_registers(addresses, values);
+            if (values[0] === 32'hDEAD_BEEF)
+                fail("room race: no reply to the read of DROPS after draining");
+            else if (int'(values[0]) - drops_before != 2)
+                fail($sformatf("room race: channel 30 DROPS rose by %0d after draining, expected 2", int'(values[0]) - drops_before));
+            set_channel_register(all, CH_QUOTA, 10);
         endtask
 
         // Two channels hold 15 packets each behind a missing one while channel 30 takes 1-byte
--- a/tb/unit/dsrx_bufmgr_tb.sv
+++ b/tb/unit/dsrx_bufmgr_tb.sv
@@ -618,6 +618,213 @@
         end
     endtask
 
+    // ------------------------------------------------------------------
+    // ROOM RACE
+    // ------------------------------------------------------------------
+
+    // With every quota at 0, channel 30 holds all but one cell. Two one-cell store decisions
+    // whose room queries are SPACING cycles apart follow, then a 1,472-byte packet and ten more
+    // one-cell packets, as the reorder unit sends them: room_ok one cycle after the query and the
+    // decision one cycle after that. Only the first packet fits.
+    localparam int RACE_CHANNEL = OFDM_CHANNEL;
+    localparam int RACE_FILL_CELLS = 383;
+
+    bit race_armed = 1'b0;
+    bit race_wrapped;
+    bit race_negative;
+    int race_spacing;
+
+    always @(posedge clk) begin
+        if (race_armed && reset_n === 1'b1) begin
+            if (int'(dut.free_cells) > 384 && !race_wrapped) begin
+                race_wrapped = 1'b1;
+                fail($sformatf("room race, spacing %0d: free cells wrapped to %0d", race_spacing, dut.free_cells));
+            end
+            if ($signed(dut.shared_cells) < 0 && !race_negative) begin
+                race_negative = 1'b1;
+                fail($sformatf("room race, spacing %0d: shared pool fell to %0d", race_spacing,
+                               $signed(dut.shared_cells)));
+            end
+        end
+    end
+
+    task automatic wait_reports(input int count, input int limit, input string what);
+        int waited;
+        waited = 0;
+        while (reports.size() < count && waited < limit) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (reports.size() < count) begin
+            fail($sformatf("%s: %0d of %0d stored reports within %0d cycles", what, reports.size(), count, limit));
+        end
+    endtask
+
+    // A fresh block, so that a trial that failed leaves nothing behind.
+    task automatic restart_block();
+        @(negedge clk);
+        reset_n = 1'b0;
+        repeat (4) @(negedge clk);
+        reports.delete();
+        stores_sent.delete();
+        foreach (held_model[index]) held_model[index] = 0;
+        foreach (cell_seen[index]) cell_seen[index] = 1'b0;
+        reset_n = 1'b1;
+        repeat (4) @(negedge clk);
+    endtask
+
+    task automatic race_trial(input int spacing);
+        logic [31:0] data;
+        bit acked;
+        int value;
+        int fill_count;
+        int query_at[$];
+        int cells[$];
+        packet_t frames[$];
+        bit admitted[$];
+        int word_frame[int];
+        int word_index[int];
+        int last;
+        int stores;
+
+        restart_block();
+        race_spacing  = spacing;
+        race_wrapped  = 1'b0;
+        race_negative = 1'b0;
+        race_armed    = 1'b1;
+        for (int channel = 0; channel < 32; channel++) begin
+            if (channel_exists(channel)) register_access(1'b1, 16'(16'h1000 + 16 * channel), 32'd0, data, acked);
+        end
+        repeat (6) @(negedge clk);
+
+        // channel 30 takes all but one cell
+        fill_count = 0;
+        for (int cells_left = RACE_FILL_CELLS; cells_left > 0; cells_left -= 23) begin
+            int bytes;
+            bytes = (cells_left >= 23) ? 1472 : 64 * cells_left;
+            send_packet(make_packet(1, RACE_CHANNEL, 1'b0, bytes, bytes, packet_seed++), 0);
+            fill_count++;
+        end
+        wait_reports(fill_count, 2000, $sformatf("room race, spacing %0d, fill", spacing));
+        read_register(16'h0001, value);
+        if (value != 384 - RACE_FILL_CELLS) begin
+            fail($sformatf("room race, spacing %0d: FREE %0d after the fill, expected %0d", spacing, value,
+                           384 - RACE_FILL_CELLS));
+        end
+
+        // queries: two one-cell packets, a 1,514-byte frame 6 cycles on, then ten 43-byte frames
+        // after its 190 beats
+        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
+        query_at.push_back(0);
+        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
+        query_at.push_back(spacing);
+        frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1472, 1472, packet_seed++));
+        query_at.push_back(spacing + 6);
+        for (int k = 0; k < 10; k++) begin
+            frames.push_back(make_packet(1, RACE_CHANNEL, 1'b0, 1, 1, packet_seed++));
+            query_at.push_back(spacing + 6 + 190 + 6 * k);
+        end
+        foreach (frames[i]) begin
+            int words;
+            words = (frames[i].delivered + 7) / 8;
+            for (int w = 0; w < words; w++) begin
+                word_frame[query_at[i] + 1 + w] = i;
+                word_index[query_at[i] + 1 + w] = w;
+            end
+            admitted.push_back(1'b0);
+        end
+
+        // one cycle at a time: query, answer, decision and payload words
+        last = query_at[query_at.size() - 1] + 2;
+        stores = 0;
+        for (int t = 0; t <= last; t++) begin
+            @(negedge clk);
+            room_query     <= 1'b0;
+            decision_valid <= 1'b0;
+            payload_valid  <= 1'b0;
+            payload_last   <= 1'b0;
+            payload_short  <= 1'b0;
+            foreach (frames[i]) begin
+                if (query_at[i] == t) begin
+                    room_query   <= 1'b1;
+                    room_channel <= 5'(RACE_CHANNEL);
+                    room_cells   <= 6'((frames[i].stated + 63) / 64);
+                end
+                if (query_at[i] + 1 == t) begin
+                    admitted[i] = room_ok;
+                end
+                if (query_at[i] + 2 == t) begin
+                    if (!admitted[i]) frames[i].kind = 0;
+                    if (admitted[i]) begin
+                        stores_sent.push_back(frames[i]);
+                        held_model[RACE_CHANNEL] += reserve_of(frames[i]);
+                        stores++;
+                    end
+                    decision_valid   <= 1'b1;
+                    decision_kind    <= 2'(frames[i].kind);
+                    decision_channel <= 5'(RACE_CHANNEL);
+                    decision_cells   <= 6'((frames[i].stated + 63) / 64);
+                    decision_mpt     <= 1'b0;
+                end
+            end
+            if (word_frame.exists(t)) begin
+                packet_t packet;
+                logic [63:0] word;
+                int count;
+                packet = frames[word_frame[t]];
+                word   = '0;
+                count  = 0;
+                for (int lane = 0; lane < 8; lane++) begin
+                    if (8 * word_index[t] + lane < packet.delivered) begin
+                        word[8*lane +: 8] = payload_byte(packet.seed, 8 * word_index[t] + lane);
+                        count++;
+                    end
+                end
+                payload_valid <= 1'b1;
+                payload_data  <= word;
+                payload_bytes <= 4'(count);
+                payload_last  <= (8 * word_index[t] + 8 >= packet.delivered);
+            end
+        end
+        @(negedge clk);
+        room_query     <= 1'b0;
+        decision_valid <= 1'b0;
+        payload_valid  <= 1'b0;
+        payload_last   <= 1'b0;
+
+        if (!admitted[0]) fail($sformatf("room race, spacing %0d: first one-cell packet refused at FREE 1", spacing));
+        if (admitted[1]) fail($sformatf("room race, spacing %0d: second one-cell packet admitted", spacing));
+        if (admitted[2]) fail($sformatf("room race, spacing %0d: 1,472-byte packet admitted", spacing));
+        for (int i = 3; i < frames.size(); i++) begin
+            if (admitted[i]) fail($sformatf("room race, spacing %0d: one-cell packet %0d admitted after the buffer filled",
+                                            spacing, i));
+        end
+        repeat (20) @(negedge clk);
+        read_register(16'h0001, value);
+        if (value != 0) fail($sformatf("room race, spacing %0d: FREE %0d after the race, expected 0", spacing, value));
+        read_register(16'(16'h1000 + 16 * RACE_CHANNEL + 7), value);
+        if (value != RACE_FILL_CELLS + 1) begin
+            fail($sformatf("room race, spacing %0d: CELLS of channel %0d is %0d, expected %0d", spacing, RACE_CHANNEL,
+                           value, RACE_FILL_CELLS + 1));
+        end
+
+        // read back and free everything stored
+        for (int index = 0; index < fill_count + stores; index++) begin
+            report_t report;
+            wait_reports(1, 2000, $sformatf("room race, spacing %0d, read-back", spacing));
+            if (reports.size() == 0) break;
+            report = reports.pop_front();
+            check_packet(report, index % 2, 1'b0);
+            held_model[RACE_CHANNEL] -= reserve_of(report.packet);
+        end
+        repeat (20) @(negedge clk);
+        read_register(16'h0001, value);
+        if (value != 384) fail($sformatf("room race, spacing %0d: FREE %0d after all frees", spacing, value));
+        race_armed = 1'b0;
+        $display("room race, spacing %0d: admitted %0d%0d%0d, %0d stores", spacing, admitted[0], admitted[1], admitted[2],
+                 stores);
+    endtask
+
     // progress trace with +verbose
     initial begin
         if ($test$plusargs("verbose")) begin
@@ -724,6 +931,10 @@
         if (value != QUOTA_DEFAULT) fail($sformatf("QUOTA of channel %0d reads %0d", OFDM_CHANNEL + 1, value));
         if (commands_expected.size() != 0) fail("commands missing");
 
+        // room race at every spacing of the two queries, 6 at the header rate and 5 when the
+        // first header waits at entry
+        for (int spacing = 1; spacing <= 6; spacing++) race_trial(spacing);
+
         $display("pushes while full: payload FIFO %0d, decision FIFO %0d", payload_refused, decision_refused);
         if (errors == 0) $display("BENCH PASS");
         else $display("BENCH FAIL (%0d errors)", errors);
