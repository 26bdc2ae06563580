--- a/rtl/dsrx_bufmgr.v
+++ b/rtl/dsrx_bufmgr.v
@@ -855,6 +855,9 @@
     reg  [8:0] sum_old;
     reg  [8:0] sum_new;
     reg  signed [7:0] sum_free;
+    reg  [4:0] sum_channel;
+    reg  [8:0] sum_held_old;
+    reg  [8:0] sum_quota_old;
 
     wire [8:0] held_selected  = cells_held[event_channel];
     wire [8:0] quota_selected = quota[event_channel];
@@ -919,6 +922,9 @@
             sum_old           <= 9'd0;
             sum_new           <= 9'd0;
             sum_free          <= 8'sd0;
+            sum_channel       <= 5'd0;
+            sum_held_old      <= 9'd0;
+            sum_quota_old     <= 9'd0;
             free_cells        <= CELL_TOTAL;
             unclaimed_sum     <= GUARANTEED_RESET[13:0];
             shared_cells      <= SHARED_RESET[14:0];
@@ -970,6 +976,9 @@
             sum_old   <= guarantee_old;
             sum_new   <= guarantee_new;
             sum_free  <= change_free;
+            sum_channel   <= change_channel;
+            sum_held_old  <= change_held_old;
+            sum_quota_old <= change_quota_old;
             if (sum_valid) begin
                 unclaimed_sum <= unclaimed_sum + {5'd0, sum_new} - {5'd0, sum_old};
                 free_cells    <= free_cells + {{1{sum_free[7]}}, sum_free};
@@ -980,25 +989,98 @@
     end
 
     // ROOM CHECK
-    // The guarantee is taken from held and quota. A channel in the change stage already has its
-    // new held and quota but must still show its old guarantee, to match the pool sums.
-    wire        room_changing  = change_valid && (change_channel == room_channel);
-    wire [8:0]  room_held      = room_changing ? change_held_old : cells_held[room_channel];
-    wire [8:0]  room_limit     = room_changing ? change_quota_old : quota[room_channel];
+    // The query sees the accounts as they stood before every event still in the pipeline. A
+    // channel with an event in the change or sum stage already has its new held and quota, so it
+    // shows the old ones, which match the pool sums. Frees, returns and quota writes count once
+    // they land in the pool sums. A store counts from the cycle after its own query: its cells
+    // come off the free cells and the pool and onto the held cells of its channel, so that no
+    // two stores are admitted on the same cells.
+    reg        query_store;     // query of the last cycle, decision still to come
+    reg  [4:0] query_channel;
+    reg  [5:0] query_cells;
+
+    wire       query_taken  = query_store && room_ok;
+    wire       decided      = decision_valid && (decision_kind == KIND_STORE);
+    wire       event_store  = event_valid && !event_delta[7] && (event_delta != 8'sd0);
+    wire       change_store = change_valid && change_free[7];
+    wire       sum_store    = sum_valid && sum_free[7];
+    wire [5:0] change_cells = 6'd0 - change_free[5:0];
+    wire [5:0] sum_cells    = 6'd0 - sum_free[5:0];
+
+    wire [5:0] flight_query    = query_taken     ? query_cells      : 6'd0;
+    wire [5:0] flight_decision = decided         ? decision_cells   : 6'd0;
+    wire [5:0] flight_reserve  = reserve_pending ? reserve_cells    : 6'd0;
+    wire [5:0] flight_event    = event_store     ? event_delta[5:0] : 6'd0;
+    wire [5:0] flight_change   = change_store    ? change_cells     : 6'd0;
+    wire [5:0] flight_sum      = sum_store       ? sum_cells        : 6'd0;
+
+    // Stores from the reserve stage on move one stage a cycle, so their cells are taken off the
+    // free cells and the pool a cycle ahead. That keeps these adders off the query path.
+    wire [8:0]  late_next = {3'd0, flight_decision} + {3'd0, flight_reserve}
+                          + {3'd0, flight_event} + {3'd0, flight_change};
+    wire [8:0]  free_next = sum_valid ? free_cells + {{1{sum_free[7]}}, sum_free} : free_cells;
+    wire signed [14:0] shared_next = sum_valid ? shared_cells + {{7{sum_free[7]}}, sum_free}
+                                                 - $signed({6'd0, sum_new}) + $signed({6'd0, sum_old})
+                                               : shared_cells;
+    reg  signed [10:0] free_ahead;    // free cells less the stores from the reserve stage on
+    reg  signed [14:0] shared_ahead;  // pool less the same stores
 
-    // quota and pool tests as sums after the channel mux, to keep the mux off a chain of adders
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            query_store   <= 1'b0;
+            query_channel <= 5'd0;
+            query_cells   <= 6'd0;
+            free_ahead    <= {2'b00, CELL_TOTAL};
+            shared_ahead  <= SHARED_RESET[14:0];
+        end else begin
+            query_store   <= room_query;
+            query_channel <= room_channel;
+            query_cells   <= room_cells;
+            free_ahead    <= $signed({2'b00, free_next}) - $signed({2'b00, late_next});
+            shared_ahead  <= shared_next - $signed({6'd0, late_next});
+        end
+    end
+
+    wire [6:0]  flight_now  = {1'b0, flight_query} + {1'b0, flight_decision};
+    wire signed [10:0] free_left   = free_ahead - $signed({4'd0, flight_now});
+    wire signed [14:0] shared_left = shared_ahead - $signed({8'd0, flight_now});
+
+    // stores in flight on the queried channel
+    wire [5:0] own_query    = (query_channel    == room_channel) ? flight_query    : 6'd0;
+    wire [5:0] own_decision = (decision_channel == room_channel) ? flight_decision : 6'd0;
+    wire [5:0] own_reserve  = (reserve_channel  == room_channel) ? flight_reserve  : 6'd0;
+    wire [5:0] own_event    = (event_channel    == room_channel) ? flight_event    : 6'd0;
+    wire [5:0] own_change   = (change_channel   == room_channel) ? flight_change   : 6'd0;
+    wire [5:0] own_sum      = (sum_channel      == room_channel) ? flight_sum      : 6'd0;
+    wire [8:0] own_cells    = {3'd0, own_query} + {3'd0, own_decision} + {3'd0, own_reserve}
+                            + {3'd0, own_event} + {3'd0, own_change} + {3'd0, own_sum};
+    wire [9:0] room_need    = {4'd0, room_cells} + {1'b0, own_cells};
+
+    // accounts of the queried channel before its events in flight
+    wire       room_summing   = sum_valid && (sum_channel == room_channel);
+    wire       room_changing  = change_valid && (change_channel == room_channel);
+    wire [8:0] room_held      = room_summing ? sum_held_old :
+                                room_changing ? change_held_old : cells_held[room_channel];
+    wire [8:0] room_limit     = room_summing ? sum_quota_old :
+                                room_changing ? change_quota_old : quota[room_channel];
+
+    // Quota and pool tests as sums after the channel mux, to keep the mux off a chain of adders.
     // The pool is clamped to 11 bits first. Beyond that range the test does not depend on
-    // the guarantee (at most 511) or the cells (at most 63), and the adder after the mux is shorter.
-    wire        shared_high  = !shared_cells[14] && (shared_cells[13:10] != 4'd0);
-    wire        shared_low   = shared_cells[14] && (shared_cells[13:10] != 4'hF);
-    wire [10:0] shared_near  = shared_high ? 11'h3FF : (shared_low ? 11'h400 : shared_cells[10:0]);
-    wire signed [12:0] room_spare = $signed({{2{shared_near[10]}}, shared_near}) - $signed({7'd0, room_cells});
-    wire signed [12:0] room_total = room_spare + $signed({4'd0, room_limit}) - $signed({4'd0, room_held});
-    wire signed [11:0] room_excess = $signed({3'd0, room_limit}) - $signed({3'd0, room_held}) - $signed({6'd0, room_cells});
-    wire        room_claimed = room_held > room_limit;
-    wire        room_quota = room_claimed ? (room_cells == 6'd0) : !room_excess[11];
-    wire        room_pool  = room_claimed ? !room_spare[12] : !room_total[12];
-    wire        room_free  = free_cells >= {3'd0, room_cells};
+    // the guarantee (at most 511) or the cells (at most 441 with those in flight), and the
+    // adder after the mux is shorter.
+    wire        shared_high  = !shared_left[14] && (shared_left[13:10] != 4'd0);
+    wire        shared_low   = shared_left[14] && (shared_left[13:10] != 4'hF);
+    wire [10:0] shared_near  = shared_high ? 11'h3FF : (shared_low ? 11'h400 : shared_left[10:0]);
+    wire signed [12:0] room_spare  = $signed({{2{shared_near[10]}}, shared_near}) - $signed({7'd0, room_cells});
+    wire signed [12:0] room_beyond = $signed({{2{shared_near[10]}}, shared_near}) - $signed({3'd0, room_need});
+    wire signed [9:0]  room_margin = $signed({1'b0, room_limit}) - $signed({1'b0, room_held});
+    wire signed [13:0] room_total  = room_beyond + room_margin;
+    wire signed [11:0] room_excess = room_margin - $signed({2'd0, room_need});
+    wire signed [10:0] room_unused = room_margin - $signed({2'd0, own_cells});
+    wire        room_claimed = room_unused[10];
+    wire        room_quota   = room_claimed ? (room_cells == 6'd0) : !room_excess[11];
+    wire        room_pool    = room_claimed ? !room_spare[12] : !room_total[13];
+    wire        room_free    = free_left >= $signed({5'd0, room_cells});
 
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
