diff --git a/rtl/cam/sigchk_pairing.v b/rtl/cam/sigchk_pairing.v
index b74380f..2ad990e 100644
--- a/rtl/cam/sigchk_pairing.v
+++ b/rtl/cam/sigchk_pairing.v
@@ -100,26 +100,33 @@ module sigchk_pairing #(
         end
     end
 
-    // Latest raw overwrite, for rows queued after it
-    reg [2:0] raw_clobber_seq_q;
-    reg [4:0] raw_clobber_count;
-    reg       raw_clobber_seen;
+    // Latest raw overwrite, this cycle's included, for rows queued after it
+    reg  [2:0] raw_clobber_seq_q;
+    reg  [4:0] raw_clobber_count;
+    reg        raw_clobber_seen;
+    wire [2:0] raw_clobber_seq_next;
+    wire [4:0] raw_clobber_count_next;
+    wire       raw_clobber_seen_next;
+
+    assign raw_clobber_seq_next = raw_clobber_valid ? raw_clobber_seq : raw_clobber_seq_q;
+    assign raw_clobber_count_next = raw_clobber_valid ? {1'b0, raw_clobber_tile} + 5'd1 : raw_clobber_count;
+    assign raw_clobber_seen_next = raw_clobber_seen | raw_clobber_valid;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             raw_clobber_seq_q <= 3'd0;
             raw_clobber_count <= 5'd0;
             raw_clobber_seen <= 1'b0;
-        end else if (raw_clobber_valid) begin
-            raw_clobber_seen <= 1'b1;
-            raw_clobber_seq_q <= raw_clobber_seq;
-            raw_clobber_count <= {1'b0, raw_clobber_tile} + 5'd1;
+        end else begin
+            raw_clobber_seen <= raw_clobber_seen_next;
+            raw_clobber_seq_q <= raw_clobber_seq_next;
+            raw_clobber_count <= raw_clobber_count_next;
         end
     end
 
-    wire [2:0] push_raw_ahead = raw_clobber_seq_q - desc_raw_seq;
-    wire [4:0] push_raw_gone = ~raw_clobber_seen ? 5'd0
-                             : (push_raw_ahead == 3'd2) ? raw_clobber_count
+    wire [2:0] push_raw_ahead = raw_clobber_seq_next - desc_raw_seq;
+    wire [4:0] push_raw_gone = ~raw_clobber_seen_next ? 5'd0
+                             : (push_raw_ahead == 3'd2) ? raw_clobber_count_next
                              : ((push_raw_ahead > 3'd2) & (push_raw_ahead <= 3'd4)) ? 5'd16 : 5'd0;
 
     // Row queue: entry 0 is being paired, entry 1 waits
@@ -157,9 +164,6 @@ module sigchk_pairing #(
                                           : (out_ahead <= 3'd3);
     assign raw_complete = (raw_ahead == 3'd0) ? (raw_final_count > {1'b0, tile})
                                              : (raw_ahead <= 3'd3);
-    assign pair_overrun = row_bad[0] | ~raw_complete
-                        | ({1'b0, tile} < row_out_gone[0])
-                        | ({1'b0, tile} < row_raw_gone[0]);
     assign row_done = row_cancel[0] | (tile == row_tiles[0]);
     assign pair_start = ~busy & row_valid[0] & ~row_done & out_ready;
     assign pop = ~busy & row_valid[0] & row_done;
@@ -183,6 +187,11 @@ module sigchk_pairing #(
         end
     endgenerate
 
+    // Judge the pair with this cycle's overwrites, which its live check does not see yet
+    assign pair_overrun = row_bad[0] | ~raw_complete
+                        | ({1'b0, tile} < out_gone_next[0])
+                        | ({1'b0, tile} < raw_gone_next[0]);
+
     // Update the row queue
     wire queue_full;
     wire shift;
@@ -426,14 +435,16 @@ module sigchk_pairing #(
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
@@ -441,16 +452,38 @@ module sigchk_pairing #(
 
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
 
@@ -459,13 +492,10 @@ module sigchk_pairing #(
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
 
@@ -506,11 +536,28 @@ module sigchk_pairing #(
                             | (raw_clobber_valid & (((live_raw_ahead == 3'd2) & (raw_clobber_tile == pair_tile))
                                                   | ((live_raw_ahead > 3'd2) & (live_raw_ahead <= 3'd4)))));
 
+    // Pulse once for each marked pair and each dropped pair, one pulse a cycle. A new mark takes
+    // the cycle's pulse, and the pulses still owed wait. The count of a dropped row is added a
+    // cycle later.
+    reg  [4:0] overrun_owed;
+    reg  [3:0] dropped_pairs;
+    wire       pair_marks;
+    wire       row_dropped;
+    wire [4:0] owed;
+
+    assign pair_marks = (pair_start & pair_overrun) | (live_hit & ~pair_marked);
+    assign row_dropped = desc_push & queue_full & ~row_cancel[0];
+    assign owed = overrun_owed + {1'b0, dropped_pairs};
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             overrun_event <= 1'b0;
+            overrun_owed <= 5'd0;
+            dropped_pairs <= 4'd0;
         end else begin
-            overrun_event <= (pair_start & pair_overrun) | live_hit | (desc_push & queue_full);
+            overrun_event <= pair_marks | (owed != 5'd0);
+            overrun_owed <= pair_marks ? owed : owed - {4'd0, owed != 5'd0};
+            dropped_pairs <= row_dropped ? row_tiles[0] - tile - {3'd0, pair_start} : 4'd0;
         end
     end
 
diff --git a/tb/sigchk_cam_tb.sv b/tb/sigchk_cam_tb.sv
index 641135b..f283baa 100644
--- a/tb/sigchk_cam_tb.sv
+++ b/tb/sigchk_cam_tb.sv
@@ -104,6 +104,9 @@ module sigchk_cam_tb;
   int overrun_events = 0;
   int overflow_events = 0;
   int overrun_pairs = 0;
+  int marked_again = 0;
+  int unmarked_after_read = 0;
+  int pulses_checked = 0;
   real watchdog_ns = 2.0e6;
   bit [2:0] frame_config [$];
 
@@ -209,6 +212,7 @@ module sigchk_cam_tb;
     real header_ns;
     real read_ns;
     real last_ns;
+    real taken_ns;
   } pair_times_t;
 
   function automatic void check_overrun_pair(pair_bits_t got, link_pair_t want);
@@ -241,9 +245,11 @@ module sigchk_cam_tb;
   endfunction
 
   // Take words under a random ready, noting when each pair's header and last word were presented
-  // and when the word was taken after which the partition may read its last word
+  // and when the word was taken after which the partition may read its last word. A count of
+  // words left to take, when not negative, holds ready low once it runs out.
   typedef bit [64 * PAIR_WORDS - 1:0] pair_words_t;
 
+  int ready_words = -1;
   int word_index = 0;
   pair_words_t words;
   pair_words_t received [$];
@@ -272,13 +278,17 @@ module sigchk_cam_tb;
         link_times.read_ns = $realtime;
         camera.link_may_start = 1'b1;
       end
+      if (word_index == PAIR_WORDS - 1)
+        link_times.taken_ns = $realtime;
       word_index = (word_index == PAIR_WORDS - 1) ? 0 : word_index + 1;
       if (word_index == 0) begin
         received.push_back(words);
         received_times.push_back(link_times);
       end
+      if (ready_words > 0)
+        ready_words--;
     end
-    rec_ready <= ($urandom_range(99) < ready_percent);
+    rec_ready <= ($urandom_range(99) < ready_percent) && (ready_words != 0);
   end
 
   // Say whether a word of a pair comes from the raw record
@@ -333,6 +343,19 @@ module sigchk_cam_tb;
                        expected_word(want, k)));
     end
 
+    // Note a marked pair overwritten again before its last word was read, and an unmarked pair
+    // overwritten after its last word was read but before it was taken
+    if (mark == MARK_HEADER && camera.overwrites_between(want, times.header_ns, times.read_ns) != 0) begin
+      marked_again++;
+      $display("[%0.1f us] pair of %s overwritten again after its header with the overrun bit was presented",
+               $realtime / 1000.0, tile);
+    end
+    if (mark == MARK_NONE && camera.overwrites_between(want, times.last_ns, times.taken_ns) != 0) begin
+      unmarked_after_read++;
+      $display("[%0.1f us] pair of %s overwritten after its last word was read, %0.2f us after it was presented",
+               $realtime / 1000.0, tile, (times.taken_ns - times.last_ns) / 1000.0);
+    end
+
     // Report each marked pair
     if (mark != MARK_NONE) begin
       overrun_pairs++;
@@ -528,6 +551,17 @@ module sigchk_cam_tb;
     check_counters("128 x 1281");
     if (camera.flags != (1 << FLAG_FORMAT))
       fail($sformatf("1281 lines: the model expected flags %h", camera.flags));
+
+    // Repeat at 256 pixels. Tile 0 of row 19 is final in the middle of output line 1279, before
+    // the output's own fault at the end of that line, so only the raw fault at raw line 1279
+    // keeps row 19 from being queued and sent.
+    frame = default_frame(256, 1281, 1440);
+    frame.out_height = 1281;
+    engine.add(frame);
+    wait_link();
+    check_counters("256 x 1281");
+    if (pairs_checked != 22 + 19 * 2)
+      fail($sformatf("256 x 1281: %0d of %0d pairs", pairs_checked, 22 + 19 * 2));
   endtask
 
   // Output 48 lines behind, with and without the blanking that a short last row needs
@@ -736,6 +770,273 @@ module sigchk_cam_tb;
       @(posedge clk_pix);
   endtask
 
+  // Wait for a clk_pix cycle of the raw frame being sent, counted from the start of a line
+  task wait_raw_cycle(int frame_index, int line, int offset);
+    longint target;
+    while (!(engine.raw_active && engine.raw_frame == frame_index))
+      @(posedge clk_pix);
+    target = engine.raw_start[frame_index] + longint'(line) * engine.line_period(frame_index) + offset;
+    while (engine.cycle < target)
+      @(posedge clk_pix);
+  endtask
+
+  // Wait for a line of the output frame being sent
+  task wait_out_line(int frame_index, int line);
+    while (!(engine.out_active && engine.out_frame == frame_index && engine.out_line_now() >= line))
+      @(posedge clk_pix);
+  endtask
+
+  // Take a count of words from the link, then hold it off again with the next word presented
+  task take_words(int count);
+    ready_words = count;
+    while (ready_words != 0)
+      @(posedge clk_chk);
+    repeat (16)
+      @(posedge clk_chk);
+  endtask
+
+  // Compare the sts_overrun pulses since the last step with the count that the step must give
+  task expect_pulses(string what, int count);
+    int pulses;
+    pulses = overrun_events - pulses_checked;
+    pulses_checked = overrun_events;
+    if (pulses != count)
+      fail($sformatf("%s: %0d sts_overrun pulses, expected %0d", what, pulses, count));
+    $display("[%0.1f us] %s: %0d sts_overrun pulses, expected %0d", $realtime / 1000.0, what, pulses, count);
+  endtask
+
+  // Check that the stall reached its cases: marked pairs overwritten again, unmarked pairs
+  // overwritten after their last read, and the pairs dropped at each row queued behind a held row
+  task check_reached(string what, int again, int after_read, string drops);
+    string seen;
+    seen = "";
+    foreach (camera.drop_sizes[i])
+      seen = {seen, (i == 0) ? "" : " ", $sformatf("%0d", camera.drop_sizes[i])};
+    if (marked_again != again || unmarked_after_read != after_read || seen != drops)
+      fail($sformatf("%s: %0d marked pairs overwritten again, %0d unmarked after the last read, drops (%s), expected %0d, %0d and (%s)",
+                     what, marked_again, unmarked_after_read, seen, again, after_read, drops));
+    $display("[%0.1f us] %s: %0d marked pairs overwritten again, %0d unmarked pairs overwritten after the last read, drops (%s)",
+             $realtime / 1000.0, what, marked_again, unmarked_after_read, seen);
+  endtask
+
+  // Stop the link word by word so that pairs whose header already carries the overrun bit are
+  // overwritten again before their last word is read. A line of 384 pixels takes 1.92 us, so the
+  // overwrite window of a tile (its segment plus 2 us) spans about a line, and each hold below
+  // ends clear of the windows that it waits for.
+  task test_overwrite_again();
+    frame_t frame;
+    watchdog_ns = 2.0e6;
+    camera.enable = 1'b1;
+    cfg_enable = 1'b1;
+    camera.link_timing = 1'b1;
+    ready_words = 0;
+    frame = default_frame(384, 320, 2200);
+    frame.curve = 1;
+    engine.add(frame);
+
+    // Take row 0 tile 0 up to its last word, just before raw row 2 reaches row 0 at raw line 128
+    wait_raw_cycle(0, 128, -100);
+    take_words(PAIR_WORDS - 1);
+    $display("[%0.1f us] row 0 tile 0 held with its last word presented", $realtime / 1000.0);
+    expect_pulses("row 0 tile 0 held", 0);
+
+    // Tile 1 has started, and raw row 2 overwrites it while its header waits in the link buffer
+    wait_raw_line(0, 131);
+    expect_pulses("raw row 2 over row 0, tile 1 buffered", 1);
+    take_words(1);
+    $display("[%0.1f us] row 0 tile 1 held with its header presented", $realtime / 1000.0);
+
+    // Output row 2 and raw row 3 overwrite tile 1 again while its header is on the link
+    wait_raw_line(0, 198);
+    expect_pulses("output row 2 and raw row 3 over row 0 tile 1", 0);
+
+    // Output row 2 is queued at raw line 199 and drops tile 2, and output row 3 passes row 0
+    wait_raw_line(0, 203);
+    expect_pulses("row 0 tile 2 dropped, output row 3 over row 0 tile 1", 1);
+
+    // Row 1 tile 0 starts with the overrun bit, raw row 3 having overwritten it
+    take_words(PAIR_WORDS);
+    $display("[%0.1f us] row 1 tile 0 held with its header presented", $realtime / 1000.0);
+    expect_pulses("row 0 tile 1 taken, row 1 tile 0 started", 1);
+
+    // Raw row 4 overwrites row 1 again from raw line 256
+    wait_raw_line(0, 260);
+    expect_pulses("raw row 4 over row 1 tile 0", 0);
+
+    // Hold row 1 tile 2 past the queueing of output row 3 and past output row 4
+    take_words(2 * PAIR_WORDS);
+    $display("[%0.1f us] row 1 tile 2 held with its header presented", $realtime / 1000.0);
+    expect_pulses("row 1 tiles 1 and 2 started", 2);
+    wait_raw_line(0, 267);
+    expect_pulses("output row 3 queued behind the last pair of row 1, output row 4 over row 1 tile 2", 0);
+
+    ready_words = -1;
+    $display("[%0.1f us] rec_ready high at raw line 267", $realtime / 1000.0);
+    wait_link();
+    expect_pulses("row 2 and the rest of the frame", 3);
+    check_overwrite("384 x 320 stopped word by word", 14, 7, 0, 1);
+    check_reached("384 x 320 stopped word by word", 3, 1, "1 0");
+
+    // Pause the output stream after row 0 of a 256 x 256 frame, so that row 0 tile 1 is the last
+    // pair queued while raw rows 2 and 3 overwrite it, and its last word is buffered with no pair
+    // after it. Raw row 3 also overwrites row 1 before its output completes.
+    restart_counts();
+    ready_words = 0;
+    frame = default_frame(256, 256, 2210);
+    frame.out_stall_line = 64;
+    frame.out_stall = 140 * 128;
+    engine.add(frame);
+
+    // Hold row 0 tile 0 at its last word
+    wait_raw_line(1, 100);
+    take_words(PAIR_WORDS - 1);
+    $display("[%0.1f us] row 0 tile 0 held with its last word presented", $realtime / 1000.0);
+    expect_pulses("row 0 tile 0 held", 0);
+
+    // Mark tile 1 in the link buffer
+    wait_raw_line(1, 132);
+    expect_pulses("raw row 2 over row 0, tile 1 buffered", 1);
+    take_words(1);
+    $display("[%0.1f us] row 0 tile 1 held with its header presented", $realtime / 1000.0);
+
+    // Overwrite tile 1 again
+    wait_raw_line(1, 196);
+    expect_pulses("raw row 3 over row 0 tile 1 and row 1", 0);
+
+    // Take tile 1 with no pair after it
+    take_words(PAIR_WORDS);
+    repeat (100)
+      @(posedge clk_chk);
+    expect_pulses("row 0 tile 1 taken with no pair queued after it", 0);
+
+    ready_words = -1;
+    $display("[%0.1f us] rec_ready high at raw line 196", $realtime / 1000.0);
+    wait_link();
+    expect_pulses("rows 1 to 3 after the pause", 2);
+    check_overwrite("256 x 256 with the output paused", 8, 3, 0, 0);
+    check_reached("256 x 256 with the output paused", 1, 1, "");
+  endtask
+
+  // Start the counts of a new step of a run
+  task restart_counts();
+    overrun_events = 0;
+    other_events = 0;
+    pairs_checked = 0;
+    pulses_checked = 0;
+    marked_again = 0;
+    unmarked_after_read = 0;
+    camera.overrun_pulses = 0;
+    camera.header_marks = 0;
+    camera.late_marks = 0;
+    camera.dropped_pairs = 0;
+    camera.drop_sizes.delete();
+  endtask
+
+  // Hold the first pair of a 1920 x 64 frame while the three rows of a 1920 x 192 frame are
+  // queued, so that the other 14 pairs of the first row and then all 15 of the next are dropped
+  task test_drop();
+    frame_t frame;
+    watchdog_ns = 4.0e6;
+    camera.enable = 1'b1;
+    cfg_enable = 1'b1;
+    camera.link_timing = 1'b1;
+    ready_words = 0;
+    engine.add(default_frame(1920, 64, 2300));
+    frame = default_frame(1920, 192, 2310);
+    frame.curve = 1;
+    engine.add(frame);
+
+    // Raw row 2 overwrites row 0 at raw line 128, after the header of tile 0 was presented
+    wait_raw_line(1, 86);
+    expect_pulses("row 0 tile 0 held past raw row 2", 1);
+
+    // Output row 2 is queued at raw line 199 and drops tiles 1 to 14 of row 0
+    wait_raw_line(1, 166);
+    expect_pulses("output row 2 queued", 14);
+
+    // Output row 3 is queued at the start of the last output line and drops all of row 1
+    wait_out_line(1, 191);
+    repeat (400)
+      @(posedge clk_chk);
+    expect_pulses("output row 3 queued", 15);
+
+    ready_words = -1;
+    $display("[%0.1f us] rec_ready high in the last output line of the second frame", $realtime / 1000.0);
+    wait_link();
+    expect_pulses("rows 2 and 3", 0);
+    check_overwrite("1920 x 64 and 1920 x 192 held", 31, 0, 1, 29);
+    check_reached("1920 x 64 and 1920 x 192 held", 0, 0, "14 15");
+  endtask
+
+  // Let row 1 start in the cycles around raw row 3's overwrite of it: hold row 0's header
+  // from raw line 71, take its first 16 words a set number of checker cycles after raw line 192
+  // begins (its last word is then read and row 1 starts), and release the link at raw line 197,
+  // after that overwrite and before output row 3 overwrites row 1 at raw line 200. One frame is
+  // sent for each delay from 64 to 72 cycles, or for the delay of +delay=N alone.
+  task test_overwrite_at_start();
+    int first_delay;
+    int last_delay;
+    camera.enable = 1'b1;
+    cfg_enable = 1'b1;
+    camera.link_timing = 1'b1;
+    first_delay = 64;
+    last_delay = 72;
+    if ($value$plusargs("delay=%d", first_delay))
+      last_delay = first_delay;
+    for (int delay = first_delay; delay <= last_delay; delay++) begin
+      if (delay != first_delay)
+        restart_counts();
+      overwrite_at_start_step(delay);
+    end
+  endtask
+
+  // Send one frame of the overwrite_at_start run with the given delay
+  task overwrite_at_start_step(int delay);
+    frame_t frame;
+    int index;
+    longint pix_ps;
+    longint chk_ps;
+    longint phase_cycles;
+    longint start;
+    watchdog_ns = $realtime + 2.0e6;
+    ready_words = 0;
+    frame = default_frame(128, 256, 2500);
+    frame.vblank = 0;
+    index = engine.frames.size();
+
+    // Start a later frame at the phase of clk_chk that the first frame started at, so that each
+    // delay meets the partition as in a run of its own. The phases repeat every phase_cycles.
+    if (index != 0) begin
+      pix_ps = 2 * longint'($rtoi(pix_period * 500.0 + 0.5));
+      chk_ps = 2 * longint'($rtoi(chk_period * 500.0 + 0.5));
+      phase_cycles = chk_ps / greatest_divisor(pix_ps, chk_ps);
+      start = engine.raw_start[0] + ((engine.cycle - engine.raw_start[0]) / phase_cycles + 1) * phase_cycles;
+      engine.raw_free_at = start;
+    end
+    engine.add(frame);
+    $display("[%0.1f us] overwrite_at_start: frame %0d with a delay of %0d checker cycles", $realtime / 1000.0,
+             index, delay);
+
+    wait_raw_cycle(index, 192, 0);
+    repeat (delay)
+      @(posedge clk_chk);
+    take_words(PAIR_WORDS - 5);
+    wait_raw_line(index, 197);
+    ready_words = -1;
+    wait_link();
+    check_overwrite($sformatf("128 x 256 at a delay of %0d, row 1 started near its overwrite", delay), 4, 1, 1, 0);
+  endtask
+
+  function automatic longint greatest_divisor(longint a, longint b);
+    while (b != 0) begin
+      longint rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
   // Each reset alone in mid-frame at its minimum length, with traffic in the first cycle after it
   task test_resets();
     watchdog_ns = 4.0e6;
@@ -835,6 +1136,9 @@ module sigchk_cam_tb;
       "resets": test_resets();
       "stall": test_stall();
       "overwrite": test_overwrite();
+      "overwrite_again": test_overwrite_again();
+      "drop": test_drop();
+      "overwrite_at_start": test_overwrite_at_start();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/sigchk_isp_pkg.sv b/tb/sigchk_isp_pkg.sv
index faac972..9680053 100644
--- a/tb/sigchk_isp_pkg.sv
+++ b/tb/sigchk_isp_pkg.sv
@@ -234,6 +234,13 @@ package sigchk_isp_pkg;
       return int'((cycle - raw_start[raw_frame]) / line_period(raw_frame));
     endfunction
 
+    // Line of the output frame being sent, or -1 between frames
+    function int out_line_now();
+      if (!out_active)
+        return -1;
+      return int'((cycle - out_begin) / line_period(out_frame));
+    endfunction
+
     // Stop both streams at once, as an ISP would after a restart
     function void cut();
       if (raw_active)
diff --git a/tb/sigchk_model_pkg.sv b/tb/sigchk_model_pkg.sv
index 9645674..02f707b 100644
--- a/tb/sigchk_model_pkg.sv
+++ b/tb/sigchk_model_pkg.sv
@@ -390,6 +390,7 @@ package sigchk_model_pkg;
     int dropped_pairs;
     int header_marks;
     int late_marks;
+    int drop_sizes [$];
     string link_unclear [$];
 
     function new(int index, checker_model parent);
@@ -865,8 +866,11 @@ package sigchk_model_pkg;
     // Drop the pairs of the oldest of three queued rows that have not started. The pair after
     // the last one seen starting may have started unseen once its predecessor's reads are done.
     function void link_queue_row(int out_row);
+      int dropped;
+      bit held;
       if (!link_timing)
         return;
+      dropped = 0;
       for (int i = sent.size() - 1; i >= link_started; i--) begin
         if (sent[i].out_row > out_row - 2)
           continue;
@@ -878,8 +882,17 @@ package sigchk_model_pkg;
         if (!sent[i].header.overrun)
           overrun_event(1);
         dropped_pairs++;
+        dropped++;
         sent.delete(i);
       end
+
+      // Note the pairs dropped each time a row is queued while the oldest row is still held
+      held = 0;
+      for (int i = 0; i < link_started && i < sent.size(); i++)
+        if (sent[i].out_row <= out_row - 2)
+          held = 1;
+      if (dropped != 0 || held)
+        drop_sizes.push_back(dropped);
     endfunction
 
     // Window in which the row two after a record's row overwrites it, or never so far. Two output
@@ -904,6 +917,40 @@ package sigchk_model_pkg;
       end
     endfunction
 
+    // Count the overwrites of a pair's records that began and ended between two times: by the row
+    // two after at the pair's tile, and by the rows three and four after at any tile
+    function int overwrites_between(link_pair_t pair, real from_ns, real to_ns);
+      int count;
+      count = 0;
+      for (int k = 0; k < 2; k++) begin
+        int row;
+        row = (k == 0) ? pair.raw_row : pair.out_row;
+        if (row < 0)
+          continue;
+        for (int ahead = 2; ahead <= 4; ahead++)
+          for (int t = 0; t < MAX_TILES; t++) begin
+            longint key;
+            real begin_ns;
+            real end_ns;
+            if (ahead == 2 && t != pair.header.tile)
+              continue;
+            key = longint'(row + ahead) * 16 + t;
+            if (k == 0 && raw_reach_begin.exists(key) && raw_reach_end.exists(key)) begin
+              begin_ns = raw_reach_begin[key];
+              end_ns = raw_reach_end[key] + OVERWRITE_NS;
+            end else if (k == 1 && out_reach_begin.exists(key) && out_reach_end.exists(key)) begin
+              begin_ns = out_reach_begin[key];
+              end_ns = out_reach_end[key] + OVERWRITE_NS;
+            end else begin
+              continue;
+            end
+            if (begin_ns > from_ns && end_ns < to_ns)
+              count++;
+          end
+      end
+      return count;
+    endfunction
+
     // Form of a pair from when its header was presented, when the word after which its last word
     // may be read was taken, and when its last word was presented; a record is exact only if no
     // overwrite of it began before the last word was presented
