--- a/tb/occ_tb_pkg.sv
+++ b/tb/occ_tb_pkg.sv
@@ -64,6 +64,7 @@ package occ_tb_pkg;
   int tiles_dropped = 0;
   int frames_started = 0;
   int framing_errors_seen = 0;
+  int drops_counted = 0;
   int register_reads_checked = 0;
   int reference_beats_compared = 0;
 
@@ -167,13 +168,24 @@ package occ_tb_pkg;
   configuration_t active_configuration;
   bit commit_pending = 0;
   bit framing_error = 0;
+  bit tile_dropped = 0;
+  bit tile_dropped_unsure = 0;   // a clearing write met a drop
   bit tie_previous = 0;
   int revision = 0;
   int lanes = 0;
 
+  // INFO[11:8] feature bits
+  function automatic bit has_tie_previous();
+    return revision[0];
+  endfunction
+
+  function automatic bit has_tile_dropped();
+    return revision[1];
+  endfunction
+
   function automatic logic [31:0] register_mask(int index);
     case (index)
-      INDEX_CONTROL: return revision == 1 ? 32'h1 : 32'h0;
+      INDEX_CONTROL: return has_tie_previous() ? 32'h1 : 32'h0;
       INDEX_COMMIT: return 32'h1;
       INDEX_STATUS: return 32'h3;
       INDEX_FRAME: return 32'h07FF_003F;
@@ -218,6 +230,8 @@ package occ_tb_pkg;
     active_configuration = staged_configuration();
     commit_pending = 0;
     framing_error = 0;
+    tile_dropped = 0;
+    tile_dropped_unsure = 0;
     tie_previous = 0;
   endfunction
 
@@ -233,10 +247,13 @@ package occ_tb_pkg;
     case (index)
       INDEX_CONTROL: begin
         register_file[INDEX_CONTROL] = data & register_mask(INDEX_CONTROL);
-        tie_previous = revision == 1 && data[0];
+        tie_previous = has_tie_previous() && data[0];
       end
       INDEX_COMMIT: if (data[0]) commit_pending = 1;
-      INDEX_STATUS: if (data[0]) framing_error = 0;
+      INDEX_STATUS: begin
+        if (data[0]) framing_error = 0;
+        if (data[2]) tile_dropped = 0;
+      end
       INDEX_INFO: ;
       default: if (index < REGISTER_COUNT) register_file[index] = data & register_mask(index);
     endcase
@@ -249,7 +266,7 @@ package occ_tb_pkg;
     case (index)
       INDEX_CONTROL: return register_file[INDEX_CONTROL];
       INDEX_COMMIT: return {31'd0, commit_pending};
-      INDEX_STATUS: return {31'd0, framing_error};
+      INDEX_STATUS: return {29'd0, tile_dropped && has_tile_dropped(), 1'b0, framing_error};
       INDEX_INFO: return {20'd0, 4'(revision), 4'd0, 4'(lanes)};
       default: return index < REGISTER_COUNT ? register_file[index] : 32'h0;
     endcase
@@ -327,10 +344,19 @@ package occ_tb_pkg;
     return best;
   endfunction
 
+  // A tile counts once some of its beats are in and its last beat is not.
+  function automatic void drop_open_tile();
+    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) begin
+      tiles_dropped++;
+      drops_counted++;
+      tile_dropped = 1;
+    end
+  endfunction
+
   function automatic void flag_framing_error();
     framing_error = 1;
     framing_errors_seen++;
-    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) tiles_dropped++;
+    drop_open_tile();
     framing_state = FRAMING_DISCARD;
   endfunction
 
@@ -450,7 +476,7 @@ package occ_tb_pkg;
   endfunction
 
   function automatic void start_frame();
-    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) tiles_dropped++;
+    drop_open_tile();
     if (commit_pending) begin
       active_configuration = staged_configuration();
       commit_pending = 0;
@@ -549,7 +575,7 @@ package occ_tb_pkg;
     index = int'(address[7:2]);
     case (index)
       INDEX_COMMIT: return data[0] ? 32'h1 : register_expected(address);
-      INDEX_STATUS: return data[0] ? 32'h0 : register_expected(address);
+      INDEX_STATUS: return register_expected(address) & ~{29'd0, data[2], 1'b0, data[0]};
       default: return index < REGISTER_COUNT && index != INDEX_INFO ? data & register_mask(index) : 32'h0;
     endcase
   endfunction
@@ -694,7 +720,24 @@ package occ_tb_pkg;
   // READ CHECKS
   logic [31:0] uncertain_values [int];
 
-  function automatic void check_read(logic [7:0] address, logic [31:0] read_data, logic [31:0] expected_before);
+  // TILE_DROPPED is judged apart from the other STATUS bits. The model never takes a set bit from a
+  // read, because a drop after the core performed the read still sets it. Only after a clearing write
+  // that met a drop does the read decide, together with any drop since the read began.
+  function automatic void check_dropped_bit(logic value, logic value_before, int drops_before);
+    logic after;
+    after = tile_dropped && has_tile_dropped();
+    if ($isunknown(value)) begin
+      report_error("STATUS.TILE_DROPPED unknown");
+    end else if (tile_dropped_unsure && has_tile_dropped()) begin
+      tile_dropped = value || drops_counted != drops_before;
+    end else if (value !== value_before && value !== after) begin
+      report_error($sformatf("STATUS.TILE_DROPPED read %b, expected %b", value, after));
+    end
+    tile_dropped_unsure = 0;
+  endfunction
+
+  function automatic void check_read(logic [7:0] address, logic [31:0] read_data, logic [31:0] expected_before,
+                                     int drops_before);
     logic [31:0] expected_after;
     logic [31:0] compare_mask;
     int index;
@@ -716,6 +759,7 @@ package occ_tb_pkg;
     end else if (index == INDEX_COMMIT || index == INDEX_STATUS) begin
       settle_register(index, read_data);
     end
+    if (index == INDEX_STATUS) check_dropped_bit(read_data[2], expected_before[2], drops_before);
     register_reads_checked++;
   endfunction
 
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -181,6 +181,8 @@ module occ_tb;
   bit capture_enabled = 1'b0;
   output_beat_t captured_beats [$];
   bit flags_low_until_beat = 1'b0;
+  realtime core_edge_time = 0.0;
+  int frame_start_cycle = 0;
 
   always @(posedge clk_core) begin
     bit window;
@@ -189,6 +191,7 @@ module occ_tb;
     output_beat_t output_beat;
 
     core_cycle++;
+    core_edge_time = $realtime;
     if (rst_core_n !== 1'b1) begin
       core_low_edges++;
       window = core_low_edges >= 4;
@@ -230,6 +233,7 @@ module occ_tb;
       end
 
       if (input_transfer) accept_input_beat({s_axis_tuser, s_axis_tlast, s_axis_tdata});
+      if (input_transfer && s_axis_tuser === 1'b1) frame_start_cycle = core_cycle;
       if (output_transfer) begin
         check_output_beat(output_beat);
         if (capture_enabled) captured_beats.push_back(output_beat);
@@ -382,13 +386,16 @@ module occ_tb;
   int master_ticket = 0;
   int master_wait_cycles = 0;
   int master_errors_before = 0;
+  int master_drops_before = 0;
+  int master_request_cycle = 0;
+  realtime master_request_phase = 0.0;
   bit master_completed = 1'b0;
   logic [31:0] master_expected_before = '0;
   logic [31:0] master_read_data = '0;
 
   function automatic void master_finish();
     if (!master_request.write && master_completed && master_request.check) begin
-      check_read(master_request.address, master_read_data, master_expected_before);
+      check_read(master_request.address, master_read_data, master_expected_before, master_drops_before);
     end
     register_result_data[master_ticket] = master_read_data;
     register_result_completed[master_ticket] = master_completed;
@@ -405,6 +412,7 @@ module occ_tb;
       register_aborted = 1'b0;
       if (register_phase == 1 && master_request.write) begin
         uncertain_values[index] = value_after_write(master_request.address, master_request.data);
+        if (index == INDEX_STATUS && master_request.data[2]) tile_dropped_unsure = 1;
       end
       master_finish();
     end
@@ -424,6 +432,9 @@ module occ_tb;
           master_read_data = '0;
           master_expected_before = register_expected(master_request.address);
           master_errors_before = framing_errors_seen;
+          master_drops_before = drops_counted;
+          master_request_cycle = core_cycle;
+          master_request_phase = $realtime - core_edge_time;
           master_wait_cycles = 0;
           register_core_reset_seen = 1'b0;
           register_phase = 1;
@@ -442,6 +453,9 @@ module occ_tb;
             register_write(master_request.address, master_request.data);
             if (register_core_reset_seen) uncertain_values[index] = master_expected_before;
             if (index == INDEX_STATUS && framing_errors_seen != master_errors_before) uncertain_values[index] = 32'h1;
+            if (index == INDEX_STATUS && master_request.data[2] && drops_counted != master_drops_before) begin
+              tile_dropped_unsure = 1;
+            end
           end
           reg_req <= 1'b0;
           master_wait_cycles = 0;
@@ -511,8 +525,8 @@ module occ_tb;
     completed = register_result_completed[ticket];
     lanes = int'(value[3:0]);
     revision = int'(value[11:8]);
-    if (!completed || !(lanes == 2 || lanes == 4) || revision > 1) begin
-      report_error($sformatf("INFO reads %h: LANES must be 2 or 4 and the revision 0 or 1", value));
+    if (!completed || !(lanes == 2 || lanes == 4) || revision > 3) begin
+      report_error($sformatf("INFO reads %h: LANES must be 2 or 4 and bits 11 and 10 clear", value));
     end
     info_known = 1'b1;
   endtask
@@ -1335,7 +1349,7 @@ module occ_tb;
     end
 
     // tie rule enable, which only the revised design implements
-    if (revision == 1) run_case("eco_ties");
+    if (has_tie_previous()) run_case("eco_ties");
     write_register(ADDRESS_CONTROL, 32'h1);
     check_register(ADDRESS_CONTROL);
     run_frames(configuration, STYLE_TIES, 1);
@@ -1417,6 +1431,271 @@ module occ_tb;
     wait_for_drain(400000);
   endtask
 
+  // DROPPED TILES
+  int scenario_drops = 0;
+
+  // Each scenario drains, then checks the model's count of counted drops and reads TILE_DROPPED
+  // against the value that the scenario itself gives.
+  task automatic close_scenario(input string scenario, input int drops, input bit dropped,
+                                output logic [31:0] value);
+    wait_for_drain(100000);
+    if (drops_counted - scenario_drops != drops) begin
+      report_error($sformatf("%s: the model counted %0d dropped tiles, the scenario has %0d", scenario,
+                             drops_counted - scenario_drops, drops));
+    end
+    scenario_drops = drops_counted;
+    read_register(ADDRESS_STATUS, value);
+    if (value[2] !== (dropped && has_tile_dropped())) begin
+      report_error($sformatf("%s: STATUS.TILE_DROPPED reads %b, expected %b", scenario, value[2],
+                             dropped && has_tile_dropped()));
+    end
+  endtask
+
+  task automatic expect_status(input string scenario, input bit error, input bit dropped);
+    logic [31:0] value;
+    read_register(ADDRESS_STATUS, value);
+    if (value[0] !== error || value[2] !== (dropped && has_tile_dropped())) begin
+      report_error($sformatf("%s: STATUS reads %h, expected FRAMING_ERROR %b and TILE_DROPPED %b", scenario,
+                             value, error, dropped && has_tile_dropped()));
+    end
+  endtask
+
+  // With the register clock drifting, two requests see the same access cycle only while their phases
+  // against the core clock stay on one side of a core edge.
+  function automatic bit same_phase(input realtime first, input realtime second);
+    realtime margin;
+    margin = 0.05 * core_period_ns;
+    return first > margin && first < core_period_ns - margin && second > margin && second < core_period_ns - margin
+           && first - second < 0.5 * core_period_ns && second - first < 0.5 * core_period_ns;
+  endfunction
+
+  // Beats of a frame up to a TUSER cut, followed by a whole frame.
+  task automatic queue_cut_frame(input configuration_t configuration, input int beats);
+    make_frame(configuration, STYLE_RANDOM);
+    send_frame_beats(beats);
+    queue_frame(configuration, STYLE_RANDOM);
+  endtask
+
+  task automatic test_dropped();
+    configuration_t configuration;
+    logic [31:0] value;
+    bit completed;
+    int tile_beats;
+    int offset_read;
+    int offset_write;
+    realtime phase_read;
+    realtime phase_write;
+    bit seen_read;
+    bit kept_by_write;
+    int outcomes [4];
+    int pairs;
+
+    source_junk = 1'b1;
+    source_valid_percent = 100;
+    sink_ready_percent = 100;
+    random_sink = 1'b0;
+    reset_all();
+    read_register(ADDRESS_INFO, value);
+    $display("INFO %h: tie-break rule %0d, TILE_DROPPED %0d", value, has_tie_previous(), has_tile_dropped());
+
+    // two tiles of four rows per frame
+    configuration = plain_configuration(2, 4, 1);
+    tile_beats = 4 * TILE_COLUMNS;
+    apply_configuration(configuration, 1'b1);
+    scenario_drops = drops_counted;
+    queue_frame(configuration, STYLE_SCENE);
+    queue_frame(configuration, STYLE_RANDOM);
+    close_scenario("whole frames", 0, 1'b0, value);
+
+    // framing error in a tile
+    make_frame(configuration, STYLE_SCENE);
+    frame_beats[tile_beats + 100].tlast = 1'b1;
+    send_frame_beats(-1);
+    queue_frame(configuration, STYLE_SCENE);
+    close_scenario("early TLAST in the second tile", 1, 1'b1, value);
+
+    // bits 0 and 2 clear independently, and only on a write of 1 to STATUS
+    write_register(ADDRESS_STATUS, 32'h3);
+    expect_status("FRAMING_ERROR cleared alone", 1'b0, 1'b1);
+    write_register(ADDRESS_INFO, 32'hFFFF_FFFF);
+    write_register(ADDRESS_COMMIT, 32'h4);
+    expect_status("writes of bit 2 to INFO and COMMIT", 1'b0, 1'b1);
+    write_register(ADDRESS_STATUS, 32'h4);
+    expect_status("TILE_DROPPED cleared", 1'b0, 1'b0);
+
+    make_frame(configuration, STYLE_RANDOM);
+    frame_beats[tile_beats - 1].tlast = 1'b0;
+    send_frame_beats(-1);
+    queue_frame(configuration, STYLE_RANDOM);
+    close_scenario("TLAST missing on the first tile's last beat", 1, 1'b1, value);
+    write_register(ADDRESS_STATUS, 32'h4);
+    expect_status("TILE_DROPPED cleared alone", 1'b1, 1'b0);
+    write_register(ADDRESS_STATUS, 32'h1);
+    expect_status("FRAMING_ERROR cleared", 1'b0, 1'b0);
+
+    // TUSER in a tile
+    queue_cut_frame(configuration, tile_beats + 77);
+    close_scenario("TUSER in the second tile", 1, 1'b1, value);
+    if (value[0] !== 1'b0) report_error("a TUSER cut set FRAMING_ERROR");
+    write_register(ADDRESS_STATUS, 32'h4);
+
+    // The beat with both flags cuts the tile and then fails as the new frame's first beat.
+    make_frame(configuration, STYLE_SCENE);
+    send_frame_beats(100);
+    make_frame(configuration, STYLE_SCENE);
+    frame_beats[0].tlast = 1'b1;
+    send_frame_beats(-1);
+    queue_frame(configuration, STYLE_SCENE);
+    close_scenario("TUSER and TLAST in the first tile", 1, 1'b1, value);
+    if (value[0] !== 1'b1) report_error("TUSER with TLAST did not set FRAMING_ERROR");
+    write_register(ADDRESS_STATUS, 32'h5);
+    expect_status("both bits cleared", 1'b0, 1'b0);
+
+    // errors and frame starts with no tile in progress
+    make_frame(configuration, STYLE_SCENE);
+    frame_beats[tile_beats].tlast = 1'b1;
+    send_frame_beats(-1);
+    queue_frame(configuration, STYLE_SCENE);
+    close_scenario("TLAST on a tile's first beat, then discarded beats", 0, 1'b0, value);
+
+    queue_frame(configuration, STYLE_RANDOM);
+    make_frame(configuration, STYLE_RANDOM);
+    frame_beats[0].tuser = 1'b0;
+    send_frame_beats(-1);
+    queue_frame(configuration, STYLE_RANDOM);
+    close_scenario("TUSER missing on a frame's first beat", 0, 1'b0, value);
+    write_register(ADDRESS_STATUS, 32'h1);
+
+    // The next frame's first beat waits while the complete first tile is still being loaded.
+    queue_cut_frame(configuration, tile_beats);
+    queue_cut_frame(configuration, 2 * tile_beats);
+    close_scenario("TUSER between tiles", 0, 1'b0, value);
+
+    // drop against the clearing write
+    // A TUSER cut is released a swept number of cycles after the request rises, once under a STATUS
+    // read and once under a clearing write. A drop that the read at one offset misses comes in or
+    // after the access cycle, so the write at the same offset must leave the bit set. Pairs are
+    // compared only at the same offset and register clock phase.
+    configuration = plain_configuration(1, 1, 1);
+    apply_configuration(configuration, 1'b1);
+    outcomes = '{0, 0, 0, 0};
+    pairs = 0;
+    for (int delay = 2; delay < 22; delay++) begin
+      for (int write = 0; write < 2; write++) begin
+        write_register(ADDRESS_STATUS, 32'h4);
+        make_frame(configuration, STYLE_RANDOM);
+        send_frame_beats(20);
+        while (source_queue.size() == 20) @(posedge clk_core);
+        source_hold_frame_start = 1'b1;
+        queue_frame(configuration, STYLE_RANDOM);
+        while (source_queue.size() > TILE_COLUMNS || source_presenting) @(posedge clk_core);
+        fork
+          register_access(write == 1, ADDRESS_STATUS, 32'h4, value, completed);
+          begin
+            wait (register_phase == 1);
+            repeat (delay) @(posedge clk_core);
+            #(core_period_ns * 0.25);
+            source_hold_frame_start = 1'b0;
+          end
+        join
+        if (write == 1) begin
+          offset_write = frame_start_cycle - master_request_cycle;
+          phase_write = master_request_phase;
+          read_register(ADDRESS_STATUS, value);
+          kept_by_write = value[2];
+        end else begin
+          offset_read = frame_start_cycle - master_request_cycle;
+          phase_read = master_request_phase;
+          seen_read = value[2];
+        end
+        wait_for_drain(20000);
+      end
+      outcomes[2 * seen_read + kept_by_write]++;
+      if (offset_read == offset_write && same_phase(phase_read, phase_write)) begin
+        pairs++;
+        if (has_tile_dropped() && !seen_read && !kept_by_write) begin
+          report_error($sformatf("a drop %0d cycles after the request was missed by the read and erased by the clearing write",
+                                 offset_write));
+        end
+      end
+    end
+    $display("drop against access: %0d pairs compared, read and write outcomes 00 %0d, 01 %0d, 10 %0d, 11 %0d",
+             pairs, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+    if (pairs == 0) report_error("no read and write pair at the same offset and phase");
+    if (has_tile_dropped() && (outcomes[1] == 0 || outcomes[2] == 0)) begin
+      report_error("the swept drops did not reach both sides of the access");
+    end
+    write_register(ADDRESS_STATUS, 32'h5);
+    scenario_drops = drops_counted;
+
+    // resets
+    configuration = plain_configuration(2, 4, 1);
+    apply_configuration(configuration, 1'b1);
+
+    // register port reset alone, with the stream running
+    queue_cut_frame(configuration, tile_beats + 10);
+    close_scenario("TUSER cut before the register port reset", 1, 1'b1, value);
+    queue_frame(configuration, STYLE_SCENE);
+    queue_frame(configuration, STYLE_SCENE);
+    wait_input_beats(300);
+    @(posedge clk_reg);
+    #(register_period_ns * 0.3);
+    fork
+      register_reset_pulse(minimum_register_reset_ns());
+      begin
+        #(register_period_ns * 0.5);
+        register_access(1'b0, ADDRESS_STATUS, 32'h0, value, completed);
+        if (!completed) report_error("no access completed in the first cycle after a register port reset");
+        if (value[2] !== has_tile_dropped()) report_error("the register port reset changed TILE_DROPPED");
+      end
+    join
+    close_scenario("register port reset alone", 0, 1'b1, value);
+
+    // core reset alone in mid tile, the source carrying on with the frame
+    queue_frame(configuration, STYLE_SCENE);
+    source_hold_frame_start = 1'b1;
+    queue_frame(configuration, STYLE_SCENE);
+    source_hold_frame_start = 1'b0;
+    wait_input_beats(tile_beats + 50);
+    source_hold_frame_start = 1'b1;
+    wait_core_fraction();
+    fork
+      core_reset_pulse(core_period_ns * 40.0);
+      begin
+        #(core_period_ns * 0.5);
+        register_access(1'b0, ADDRESS_STATUS, 32'h0, value, completed);
+        if (value[2] !== 1'b0) report_error("TILE_DROPPED read 1 in the first cycle after a core reset");
+      end
+    join
+    restore_configuration(configuration);
+    source_hold_frame_start = 1'b0;
+    close_scenario("core reset in a tile", 0, 1'b0, value);
+
+    // both resets in mid tile, the register port's ending first
+    queue_cut_frame(configuration, 30);
+    close_scenario("TUSER cut before both resets", 1, 1'b1, value);
+    queue_frame(configuration, STYLE_SCENE);
+    source_hold_frame_start = 1'b1;
+    queue_frame(configuration, STYLE_SCENE);
+    source_hold_frame_start = 1'b0;
+    wait_input_beats(120);
+    source_hold_frame_start = 1'b1;
+    wait_core_fraction();
+    fork
+      both_resets_pulse(minimum_register_reset_ns() + 4.0 * register_period_ns, minimum_register_reset_ns());
+      begin
+        #(core_period_ns * 0.5);
+        register_access(1'b0, ADDRESS_STATUS, 32'h0, value, completed);
+        if (!completed) report_error("no access completed after both resets");
+        if (value[2] !== 1'b0) report_error("TILE_DROPPED read 1 in the first cycle after both resets");
+      end
+    join
+    restore_configuration(configuration);
+    source_hold_frame_start = 1'b0;
+    close_scenario("both resets in a tile", 0, 1'b0, value);
+    check_status_idle(1'b1);
+  endtask
+
   // END OF RUN
   bit finishing = 1'b0;
 
@@ -1436,11 +1715,32 @@ module occ_tb;
 
   // MAIN
   initial begin
+    int start;
     $timeformat(-9, 3, " ns", 0);
     #0;
     seed_random(seed);
     reset_registers();
-    case (test_name)
+
+    // A run may list several tests separated by commas, because sign-off takes at most twelve runs.
+    start = 0;
+    for (int position = 0; position <= test_name.len(); position++) begin
+      if (position == test_name.len() || test_name.getc(position) == ",") begin
+        run_test(test_name.substr(start, position - 1));
+        start = position + 1;
+      end
+    end
+
+    // late or extra beats
+    source_valid_percent = 100;
+    sink_ready_percent = 100;
+    random_sink = 1'b0;
+    wait_for_drain(400000);
+    repeat (4000) @(posedge clk_core);
+    finish_run();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "passes": test_passes();
       "width": test_width();
@@ -1452,16 +1752,9 @@ module occ_tb;
       "reset_min": test_reset_min();
       "directed": test_directed();
       "soak": test_soak();
-      default: report_error($sformatf("unknown test %s", test_name));
+      "dropped": test_dropped();
+      default: report_error($sformatf("unknown test %s", name));
     endcase
-
-    // late or extra beats
-    source_valid_percent = 100;
-    sink_ready_percent = 100;
-    random_sink = 1'b0;
-    wait_for_drain(400000);
-    repeat (4000) @(posedge clk_core);
-    finish_run();
-  end
+  endtask
 
 endmodule
--- a/tests/unit/ingest_tb.sv
+++ b/tests/unit/ingest_tb.sv
@@ -69,6 +69,7 @@ module ingest_tb;
   frame_config_t active;
   logic         frame_start;
   logic         framing_error;
+  logic         tile_dropped;
   logic         idle;
   logic         load_buffer = 1'b0;
   logic         load_allowed;
@@ -105,6 +106,7 @@ module ingest_tb;
     .cfg_penalty       (active.penalty),
     .frame_start       (frame_start),
     .framing_error     (framing_error),
+    .tile_dropped      (tile_dropped),
     .idle              (idle),
     .load_buffer       (load_buffer),
     .load_allowed      (load_allowed),
@@ -323,12 +325,15 @@ module ingest_tb;
   logic [5:0]  previous_address_expected;
   int          previous_writes = 0;
   bit          error_expected = 0;
+  bit          drop_expected = 0;
 
   // statistics
   int tiles_loaded = 0;
   int tiles_expected = 0;
   int errors_seen = 0;
   int errors_expected = 0;
+  int drops_seen = 0;
+  int drops_expected = 0;
   int frames_started = 0;
   int held_back_words = 0;
   int row_end_alone = 0;
@@ -364,7 +369,16 @@ module ingest_tb;
     previous_writes = 0;
   endtask
 
+  // A tile with beats taken and its last beat still to come is lost.
+  task automatic drop_open_tile();
+    if (model_tile_open) begin
+      drops_expected++;
+      drop_expected = 1;
+    end
+  endtask
+
   task automatic framing_fault();
+    drop_open_tile();
     errors_expected++;
     error_expected = 1;
     model_discarding = 1;
@@ -455,6 +469,7 @@ module ingest_tb;
     above_access_t access;
 
     if (user) begin
+      drop_open_tile();
       frames_started++;
       frame_settings = settings;
       model_discarding = 0;
@@ -626,6 +641,7 @@ module ingest_tb;
       above_due.delete();
       previous_read_expected = 0;
       error_expected = 0;
+      drop_expected = 0;
       pending_beat = 0;
       discard_cycles = 0;
       forget_tile();
@@ -715,6 +731,16 @@ module ingest_tb;
         pending_beat = 0;
       end
 
+      // The drop pulse comes with the registered beat, so it is judged after take_beat. It is not
+      // judged in reset, where the tile is lost without counting.
+      if (tile_dropped !== drop_expected) begin
+        fail($sformatf("tile_dropped is %b, expected %b", tile_dropped, drop_expected));
+      end
+      if (tile_dropped === 1'b1) begin
+        drops_seen++;
+      end
+      drop_expected = 0;
+
       // Discarded beats leave the unit idle once a dropped tile has drained, which takes under
       // eight cycles.
       if (model_discarding && !model_tile_open && !expected_pending) begin
@@ -950,7 +976,7 @@ module ingest_tb;
     core_reset_n <= 1'b1;
   endtask
 
-  task automatic check_counts(input string name, input int tiles, input int errors);
+  task automatic check_counts(input string name, input int tiles, input int errors, input int drops);
     if (tiles_expected != tiles) begin
       fail($sformatf("%s: model completed %0d tiles, the scenario has %0d", name, tiles_expected, tiles));
     end
@@ -963,11 +989,19 @@ module ingest_tb;
     if (errors_seen != errors_expected) begin
       fail($sformatf("%s: %0d framing errors seen, %0d expected", name, errors_seen, errors_expected));
     end
+    if (drops_expected != drops) begin
+      fail($sformatf("%s: model dropped %0d tiles, the scenario has %0d", name, drops_expected, drops));
+    end
+    if (drops_seen != drops_expected) begin
+      fail($sformatf("%s: %0d dropped tiles seen, %0d expected", name, drops_seen, drops_expected));
+    end
   endtask
 
   initial begin
     int tiles;
     int errors;
+    int drops;
+    int stop;
     int seed;
     if ($value$plusargs("seed=%d", seed)) begin
       random_state = {32'(seed), 32'h6d2b_79f5} ^ random_state;
@@ -975,6 +1009,7 @@ module ingest_tb;
     $display("LANES %0d", LANES);
     tiles = 0;
     errors = 0;
+    drops = 0;
 
     // reset, then beats without TUSER are dropped quietly
     repeat (5) @(posedge clock);
@@ -982,7 +1017,7 @@ module ingest_tb;
     randomize_traffic();
     push_garbage(40);
     drain("garbage after reset");
-    check_counts("garbage after reset", tiles, errors);
+    check_counts("garbage after reset", tiles, errors, drops);
 
     // whole frames
     randomize_traffic();
@@ -991,7 +1026,7 @@ module ingest_tb;
     push_frame(3, 32);
     tiles += 6;
     drain("frames 1 and 3 tiles wide");
-    check_counts("frames 1 and 3 tiles wide", tiles, errors);
+    check_counts("frames 1 and 3 tiles wide", tiles, errors, drops);
 
     randomize_traffic();
     push_frame(3, 24);
@@ -1001,7 +1036,7 @@ module ingest_tb;
     push_frame(1, 1);
     tiles += 1;
     drain("short last tile rows");
-    check_counts("short last tile rows", tiles, errors);
+    check_counts("short last tile rows", tiles, errors, drops);
 
     // back to back with the label plane stalled
     gap_mode = 0;
@@ -1010,31 +1045,34 @@ module ingest_tb;
     push_frame(2, 20);
     tiles += 4;
     drain("label plane stalls");
-    check_counts("label plane stalls", tiles, errors);
+    check_counts("label plane stalls", tiles, errors, drops);
 
     // TLAST too early, then recovery, with the label plane and load_allowed mostly held off
     randomize_traffic();
     ready_mode = 2;
     block_percent = 50;
-    push_frame(2, 32, EARLY_LAST, 1, pick(0, 1022));
+    stop = pick(0, 1022);
+    push_frame(2, 32, EARLY_LAST, 1, stop);
     tiles += 1;
     errors += 1;
+    drops += stop > 0;
     push_garbage(70);
     push_frame(1, 16);
     tiles += 1;
     drain("early TLAST");
-    check_counts("early TLAST", tiles, errors);
+    check_counts("early TLAST", tiles, errors, drops);
 
     // TLAST missing on a tile's last beat
     randomize_traffic();
     push_frame(3, 16, MISSING_LAST, 2);
     tiles += 2;
     errors += 1;
+    drops += 1;
     push_garbage(10);
     push_frame(1, 16);
     tiles += 1;
     drain("missing TLAST");
-    check_counts("missing TLAST", tiles, errors);
+    check_counts("missing TLAST", tiles, errors, drops);
 
     // TUSER missing where a frame must start
     randomize_traffic();
@@ -1045,7 +1083,7 @@ module ingest_tb;
     push_frame(1, 18);
     tiles += 2;
     drain("missing TUSER");
-    check_counts("missing TUSER", tiles, errors);
+    check_counts("missing TUSER", tiles, errors, drops);
 
     // TUSER inside a tile cuts it without an error, also while a label word waits
     randomize_traffic();
@@ -1057,10 +1095,11 @@ module ingest_tb;
     tiles += 1;
     push_frame(3, 16, CUT, 1, 0);
     tiles += 1;
+    drops += 3;
     push_frame(2, 16);
     tiles += 2;
     drain("TUSER inside a tile");
-    check_counts("TUSER inside a tile", tiles, errors);
+    check_counts("TUSER inside a tile", tiles, errors, drops);
 
     // TUSER and TLAST on one beat: the frame starts and is dropped at once
     randomize_traffic();
@@ -1070,7 +1109,44 @@ module ingest_tb;
     push_frame(1, 16);
     tiles += 1;
     drain("TUSER with TLAST");
-    check_counts("TUSER with TLAST", tiles, errors);
+    check_counts("TUSER with TLAST", tiles, errors, drops);
+
+    // TUSER and TLAST on one beat inside a tile: the tile counts as dropped, the new frame as an error
+    randomize_traffic();
+    push_frame(2, 16, CUT, 1, pick(1, 1023));
+    tiles += 1;
+    push_frame(1, 16, EARLY_LAST, 0, 0);
+    errors += 1;
+    drops += 1;
+    push_garbage(20);
+    push_frame(1, 16);
+    tiles += 1;
+    drain("TUSER with TLAST in a tile");
+    check_counts("TUSER with TLAST in a tile", tiles, errors, drops);
+
+    // TLAST on a tile's first beat is an error with no tile to drop
+    randomize_traffic();
+    push_frame(2, 16, EARLY_LAST, 1, 0);
+    tiles += 1;
+    errors += 1;
+    push_garbage(30, 50);
+    push_frame(1, 16);
+    tiles += 1;
+    drain("TLAST on a first beat");
+    check_counts("TLAST on a first beat", tiles, errors, drops);
+
+    // The next frame's first beat waits behind a complete tile that the stalled label plane holds
+    gap_mode = 0;
+    relax_mode = 0;
+    ready_mode = 2;
+    push_frame(2, 16, CUT, 1, 0);
+    tiles += 1;
+    push_frame(1, 3);
+    tiles += 1;
+    push_frame(1, 16);
+    tiles += 1;
+    drain("TUSER behind a complete tile");
+    check_counts("TUSER behind a complete tile", tiles, errors, drops);
 
     // core reset in mid tile, the source carries on with the frame
     randomize_traffic();
@@ -1087,7 +1163,7 @@ module ingest_tb;
     push_frame(3, 17);
     tiles += 6;
     drain("core reset in mid tile");
-    check_counts("core reset in mid tile", tiles, errors);
+    check_counts("core reset in mid tile", tiles, errors, drops);
 
     // frames of random size
     for (int frame = 0; frame < 3; frame++) begin
@@ -1100,7 +1176,7 @@ module ingest_tb;
       tiles += width * ((height + 15) / 16);
     end
     drain("random frames");
-    check_counts("random frames", tiles, errors);
+    check_counts("random frames", tiles, errors, drops);
 
     // wide frame to reach every frame column
     randomize_traffic();
@@ -1108,9 +1184,10 @@ module ingest_tb;
     push_frame(32, 17);
     tiles += 64;
     drain("32 tiles wide");
-    check_counts("32 tiles wide", tiles, errors);
+    check_counts("32 tiles wide", tiles, errors, drops);
 
-    $display("beats %0d, frames %0d, tiles %0d, framing errors %0d", beats_accepted, frames_started, tiles_loaded, errors_seen);
+    $display("beats %0d, frames %0d, tiles %0d, framing errors %0d, dropped tiles %0d", beats_accepted, frames_started,
+             tiles_loaded, errors_seen, drops_seen);
     $display("held-back words %0d, row ends with no beat behind %0d, label stalls %0d, tile start stalls %0d",
              held_back_words, row_end_alone, label_stalls, start_stalls);
     if (row_end_alone == 0) begin
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -65,2 +65,3 @@ module regs_tb;
   logic        framing_error;
+  logic        tile_dropped;
   logic        idle = 1'b0;
@@ -87,2 +88,3 @@ module regs_tb;
     .framing_error   (framing_error),
+    .tile_dropped    (tile_dropped),
     .idle            (idle),
@@ -119,2 +121,3 @@ module regs_tb;
   logic model_pending;
+  logic model_dropped;
   logic model_error;
@@ -153,3 +156,3 @@ module regs_tb;
       1: value[0] = model_pending;
-      2: value[1:0] = {idle_now, model_error};
+      2: value[2:0] = {model_dropped, idle_now, model_error};
       3: value = {5'd0, staged.height, 10'd0, staged.width};
@@ -171,2 +174,3 @@ module regs_tb;
     endcase
+    if (word == 11) value[9] = 1'b1;   // TILE_DROPPED feature bit
     return value;
@@ -215,2 +219,3 @@ module regs_tb;
   int status_clear_collisions = 0;
+  int dropped_clear_collisions = 0;
   int staged_write_collisions = 0;
@@ -234,2 +239,3 @@ module regs_tb;
       model_pending = 0;
+      model_dropped = 0;
       model_error = 0;
@@ -268,2 +274,3 @@ module regs_tb;
       if (write_now && transfer_word == 2 && transfer_data[0] && framing_error) status_clear_collisions++;
+      if (write_now && transfer_word == 2 && transfer_data[2] && tile_dropped) dropped_clear_collisions++;
       if (write_now && transfer_word >= 3 && transfer_word <= 10 && frame_start && model_pending) staged_write_collisions++;
@@ -289,2 +296,7 @@ module regs_tb;
       end
+      if (tile_dropped) begin
+        model_dropped = 1;
+      end else if (write_now && transfer_word == 2 && transfer_data[2]) begin
+        model_dropped = 0;
+      end
     end
@@ -433,2 +445,3 @@ module regs_tb;
     read_register(address, data);
+    if (address[7:2] == 6'd11) value[9] = 1'b1;
     if (data !== value) fail($sformatf("word %h read %h, expected %h", address, data, value));
@@ -443,6 +456,9 @@ module regs_tb;
   int error_percent = 0;
+  int drop_percent = 0;
   logic random_frame_start = 1'b0;
   logic random_error = 1'b0;
+  logic random_drop = 1'b0;
   bit frame_start_on_access = 0;
   bit error_on_access = 0;
+  bit drop_on_access = 0;
 
@@ -452,2 +468,3 @@ module regs_tb;
       random_error <= ($urandom_range(0, 99) < error_percent);
+      random_drop <= ($urandom_range(0, 99) < drop_percent);
     end else begin
@@ -455,2 +472,3 @@ module regs_tb;
       random_error <= 1'b0;
+      random_drop <= 1'b0;
     end
@@ -462,2 +480,3 @@ module regs_tb;
   assign framing_error = random_error | (error_on_access & dut.access);
+  assign tile_dropped = random_drop | (drop_on_access & dut.access);
 
@@ -561,2 +580,11 @@ module regs_tb;
 
+  // The pulse is set up on the falling edge, away from the edge that samples it.
+  task automatic drop_pulse();
+    @(negedge clk_core);
+    drop_percent = 100;
+    @(negedge clk_core);
+    drop_percent = 0;
+    repeat (3) @(posedge clk_core);
+  endtask
+
   task automatic frame_start_pulse();
@@ -632,2 +660,33 @@ module regs_tb;
 
+    // Sticky dropped tile, cleared apart from the framing error
+    error_percent = 100;
+    drop_pulse();
+    error_percent = 0;
+    read_register(8'h08, data);
+    if (data[2] !== 1'b1 || data[0] !== 1'b1) fail($sformatf("STATUS %h after a drop and an error", data));
+    write_register(8'h08, 32'h3);
+    read_register(8'h08, data);
+    if (data[2] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("STATUS %h after writing 3", data));
+    write_register(8'h2C, 32'hFFFF_FFFF);
+    write_register(8'h04, 32'h4);
+    read_register(8'h08, data);
+    if (data[2] !== 1'b1) fail("a write of bit 2 to another word cleared the dropped tile");
+    frame_start_pulse();
+    write_register(8'h08, 32'h4);
+    read_register(8'h08, data);
+    if (data[2] !== 1'b0) fail("writing 4 did not clear the dropped tile");
+
+    // Register port reset alone keeps the dropped tile, core reset clears it
+    drop_pulse();
+    assert_reset(REG_RESET);
+    master_abort = 0;
+    if (reg_reset_n !== 1'b1) @(posedge reg_reset_n);
+    request_now = 1;
+    read_register(8'h08, data);
+    if (data[2] !== 1'b1) fail("a register port reset cleared the dropped tile");
+    assert_reset(CORE_RESET);
+    if (core_reset_n !== 1'b1) @(posedge core_reset_n);
+    read_register(8'h08, data);
+    if (data[2] !== 1'b0) fail("a core reset left the dropped tile set");
+
     // Writes and commits against frequent frame starts and errors
@@ -635,2 +694,3 @@ module regs_tb;
     error_percent = 10;
+    drop_percent = 10;
     for (int trial = 0; trial < 400; trial++) begin
@@ -647,2 +707,3 @@ module regs_tb;
     error_percent = 0;
+    drop_percent = 0;
 
@@ -669,2 +730,12 @@ module regs_tb;
     if (data[0] !== 1'b0) fail("framing error not cleared");
+    drop_on_access = 1;
+    for (int trial = 0; trial < 4; trial++) begin
+      write_register(8'h08, 32'h4);
+      read_register(8'h08, data);
+      if (data[2] !== 1'b1) fail("a drop in the cycle of the clearing write was lost");
+    end
+    drop_on_access = 0;
+    write_register(8'h08, 32'h4);
+    read_register(8'h08, data);
+    if (data[2] !== 1'b0) fail("dropped tile not cleared");
 
@@ -673,2 +744,3 @@ module regs_tb;
     frame_start_percent = 5;
+    drop_percent = 2;
     span = 9.0 * (reg_period > core_period ? reg_period : core_period);
@@ -682,2 +754,3 @@ module regs_tb;
     frame_start_percent = 0;
+    drop_percent = 0;
     read_all_words();
@@ -689,2 +762,3 @@ module regs_tb;
     $display("status clear with an error in the same cycle: %0d", status_clear_collisions);
+    $display("status clear with a dropped tile in the same cycle: %0d", dropped_clear_collisions);
     $display("staged write with a pending frame start in the same cycle: %0d", staged_write_collisions);
@@ -703,2 +777,3 @@ module regs_tb;
     if (status_clear_collisions == 0) fail("no framing error in the cycle of a status clear");
+    if (dropped_clear_collisions == 0) fail("no dropped tile in the cycle of a status clear");
     if (staged_write_collisions == 0) fail("no staged write in the cycle of a committing frame start");
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -264,0 +265,2 @@ module top_smoke_tb;
+    if (data[9] !== 1'b1) fail($sformatf("INFO %h, expected feature bit 9 for TILE_DROPPED", data));
+    data[9] = 1'b0;
