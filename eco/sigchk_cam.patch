diff --git a/rtl/cam/sigchk_pairing.v b/rtl/cam/sigchk_pairing.v
index b74380f..61abb3a 100644
--- a/rtl/cam/sigchk_pairing.v
+++ b/rtl/cam/sigchk_pairing.v
@@ -426,14 +426,16 @@ module sigchk_pairing #(
     reg  [1:0]  read_pointer;
     reg  [2:0]  count;
     wire [63:0] arriving;
+    wire [63:0] header_word;
     wire        buffer_push;
     wire        buffer_pop;
     wire [2:0]  in_flight;
 
-    assign arriving = (tag_source[5:4] == 2'd0) ? header
+    assign arriving = (tag_source[5:4] == 2'd0) ? header_word
                     : (tag_source[5:4] == 2'd1) ? raw0_data
                     : (tag_source[5:4] == 2'd2) ? raw1_data
                     : out_data;
+    assign header_word = {header[63:30], header[29] | live_hit, header[28:0]};
     assign buffer_push = tag_valid[2];
     assign buffer_pop = (count != 3'd0) & (~rec_valid | rec_ready);
     assign in_flight = {2'd0, tag_valid[0]} + {2'd0, tag_valid[1]} + {2'd0, tag_valid[2]};
@@ -441,16 +443,38 @@ module sigchk_pairing #(
 
     integer entry;
 
-    // Remember an overwrite that comes after the header has left, for the pair's last word
-    reg pair_hit;
+    // Mark each pair once: in its header until the header is presented, later in its last word.
+    // The header's overrun bit is set at the pair's first mark, wherever that mark goes.
+    reg  header_out;
+    reg  pair_hit;
+    wire pair_marked;
+    wire header_at_read;
+    wire header_leaving;
+    wire late_hit;
+
+    assign pair_marked = header[29];
+    assign header_at_read = buffer[read_pointer][65];
+    assign header_leaving = buffer_pop & header_at_read;
+    assign late_hit = live_hit & ~pair_marked & (header_out | header_leaving);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            pair_hit <= 1'b0;
+            header_out <= 1'b0;
         end else if (pair_start) begin
+            header_out <= 1'b0;
+        end else if (header_leaving) begin
+            header_out <= 1'b1;
+        end
+    end
+
+    // Keep the late mark until the pair's last word is buffered, since the next pair may start before
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
             pair_hit <= 1'b0;
-        end else if (live_hit) begin
+        end else if (late_hit) begin
             pair_hit <= 1'b1;
+        end else if (buffer_push & tag_last[2]) begin
+            pair_hit <= 1'b0;
         end
     end
 
@@ -459,13 +483,10 @@ module sigchk_pairing #(
             if (live_hit & buffer[entry][65]) begin
                 buffer[entry][29] <= 1'b1;
             end
-            if (live_hit & buffer[entry][64]) begin
-                buffer[entry][16] <= 1'b1;
-            end
         end
         if (buffer_push) begin
             buffer[write_pointer] <= {tag_source[5:4] == 2'd0, tag_last[2], arriving[63:17],
-                                      arriving[16] | (tag_last[2] & (pair_hit | live_hit)), arriving[15:0]};
+                                      arriving[16] | (tag_last[2] & pair_hit), arriving[15:0]};
         end
     end
 
@@ -506,11 +527,26 @@ module sigchk_pairing #(
                             | (raw_clobber_valid & (((live_raw_ahead == 3'd2) & (raw_clobber_tile == pair_tile))
                                                   | ((live_raw_ahead > 3'd2) & (live_raw_ahead <= 3'd4)))));
 
+    // Pulse once for each marked pair and each dropped pair, one pulse a cycle. A new mark takes
+    // the cycle's pulse, and the pulses still owed wait.
+    reg  [4:0] overrun_owed;
+    wire       pair_marks;
+    wire       row_dropped;
+    wire [3:0] pairs_dropped;
+    wire [4:0] owed;
+
+    assign pair_marks = (pair_start & pair_overrun) | (live_hit & ~pair_marked);
+    assign row_dropped = desc_push & queue_full & ~row_cancel[0];
+    assign pairs_dropped = row_dropped ? row_tiles[0] - tile : 4'd0;
+    assign owed = overrun_owed + {1'b0, pairs_dropped};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             overrun_event <= 1'b0;
+            overrun_owed <= 5'd0;
         end else begin
-            overrun_event <= (pair_start & pair_overrun) | live_hit | (desc_push & queue_full);
+            overrun_event <= pair_marks | (owed != 5'd0);
+            overrun_owed <= pair_marks ? owed : owed - {4'd0, owed != 5'd0};
         end
     end
 
