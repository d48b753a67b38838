--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -184,6 +184,66 @@ module occ_tb;
   realtime core_edge_time = 0.0;
   int frame_start_cycle = 0;
 
+  // INPUT STALL RULE
+  // Inside a tile s_axis_tready may be low only at a beat that would complete an initial-label word
+  // while the previous word waits for the label plane. A word waits behind lane write-back, whose
+  // bursts last at most four cycles, and until the output has read the same word of the complete
+  // tile two tiles back, which shares its buffer. A beat shown on m_axis has been read, so the
+  // check counts from the cycle in which that beat first shows.
+  localparam int LABEL_WAIT_MARGIN = 8;   // a write-back burst and the write, with margin
+
+  int tiles_at_reset = 0;
+  int output_tiles_done = 0;
+  int output_tile_beats = 0;
+  int output_tile_shown = 0;
+  int beat_shown_cycles [32];
+  int tile_done_cycles [4];
+  bit input_stalled = 1'b0;
+  bit input_stall_reported = 1'b0;
+  int input_stall_start = 0;
+  int input_stalls_judged = 0;
+  int longest_free_wait = 0;
+
+  // First cycle in which the output no longer holds back the word, or -1 while it does
+  function automatic int word_release_cycle(int word);
+    int sharing;
+    sharing = tiles_expected - tiles_at_reset - 2;
+    if (sharing < 0) return 0;
+    if (sharing < output_tiles_done) return tile_done_cycles[sharing % 4];
+    if (sharing == output_tiles_done && word < output_tile_shown) return beat_shown_cycles[word];
+    return -1;
+  endfunction
+
+  function automatic void judge_input_stall();
+    int word;
+    int release_cycle;
+    bit regular;
+
+    if (framing_state != FRAMING_IN_FRAME || beat_in_tile == 0 || input_stall_reported) return;
+    regular = s_axis_tuser === 1'b0
+           && s_axis_tlast === 1'(beat_in_tile == TILE_COLUMNS * tile_rows_present - 1);
+    if (!regular) return;
+    input_stalls_judged++;
+
+    word = beat_in_tile / 32 - 1;
+    if (beat_in_tile % 32 != 31 || word < 0) begin
+      report_error($sformatf("s_axis_tready low at beat %0d of a tile, where no label word can be waiting",
+                             beat_in_tile));
+      input_stall_reported = 1'b1;
+      return;
+    end
+
+    release_cycle = word_release_cycle(word);
+    if (release_cycle < 0) return;
+    if (release_cycle < input_stall_start) release_cycle = input_stall_start;
+    if (core_cycle - release_cycle > longest_free_wait) longest_free_wait = core_cycle - release_cycle;
+    if (core_cycle - release_cycle > LABEL_WAIT_MARGIN) begin
+      report_error($sformatf("s_axis_tready low at beat %0d of a tile for %0d cycles after label word %0d was free",
+                             beat_in_tile, core_cycle - release_cycle, word));
+      input_stall_reported = 1'b1;
+    end
+  endfunction
+
   always @(posedge clk_core) begin
     bit window;
     bit input_transfer;
@@ -232,6 +292,20 @@ module occ_tb;
         else if (output_beat !== stalled_beat) report_error("m_axis data or flags changed while stalled");
       end
 
+      // input stalls inside a tile
+      if (m_axis_tvalid === 1'b1 && output_tile_shown == output_tile_beats && output_tile_beats < 32) begin
+        beat_shown_cycles[output_tile_beats] = core_cycle;
+        output_tile_shown = output_tile_beats + 1;
+      end
+      if (!window && rst_core_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) begin
+        if (!input_stalled) input_stall_start = core_cycle;
+        input_stalled = 1'b1;
+        judge_input_stall();
+      end else begin
+        input_stalled = 1'b0;
+      end
+      if (input_transfer) input_stall_reported = 1'b0;
+
       if (input_transfer) accept_input_beat({s_axis_tuser, s_axis_tlast, s_axis_tdata});
       if (input_transfer && s_axis_tuser === 1'b1) frame_start_cycle = core_cycle;
       if (output_transfer) begin
@@ -239,6 +313,13 @@ module occ_tb;
         if (capture_enabled) captured_beats.push_back(output_beat);
         if (!output_in_tile) tile_start_cycles.push_back(core_cycle);
         output_in_tile = m_axis_tlast !== 1'b1;
+        output_tile_beats++;
+        if (m_axis_tlast === 1'b1) begin
+          tile_done_cycles[output_tiles_done % 4] = core_cycle;
+          output_tiles_done++;
+          output_tile_beats = 0;
+          output_tile_shown = 0;
+        end
         if (m_axis_tlast === 1'b1) tile_end_cycles.push_back(core_cycle);
       end
 
@@ -260,6 +341,12 @@ module occ_tb;
       core_reset();
       output_in_tile = 1'b0;
       flags_low_until_beat = 1'b1;
+      tiles_at_reset = tiles_expected;
+      output_tiles_done = 0;
+      output_tile_beats = 0;
+      output_tile_shown = 0;
+      input_stalled = 1'b0;
+      input_stall_reported = 1'b0;
     end else if (rst_core_n === 1'b1 && m_axis_tvalid === 1'b1) begin
       flags_low_until_beat = 1'b0;
     end
@@ -1704,6 +1791,8 @@ module occ_tb;
     finishing = 1'b1;
     if (output_beats_checked == 0) report_error("no output beat was checked");
     if (expected_beats.size() != 0) report_error($sformatf("%0d expected output beats never came", expected_beats.size()));
+    $display("input stalls inside tiles: %0d cycles, longest wait after the label word was free %0d cycles",
+             input_stalls_judged, longest_free_wait);
     $display("SUMMARY test=%s seed=%0d beats_in=%0d discarded=%0d beats_out=%0d tiles=%0d dropped=%0d frames=%0d framing_errors=%0d reads=%0d reference_beats=%0d errors=%0d time_us=%0d",
              test_name, seed, input_beats_accepted, input_beats_discarded, output_beats_checked, tiles_expected,
              tiles_dropped, frames_started, framing_errors_seen, register_reads_checked, reference_beats_compared,
