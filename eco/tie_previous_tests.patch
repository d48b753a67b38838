--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -70,6 +70,7 @@
   logic [3:0]  cfg_curve_shift;
   logic [95:0] cfg_curve;
   logic [63:0] cfg_penalty;
+  logic        tie_previous;
 
   occ_regs #(.LANES(LANES)) dut (
     .clk_core        (clk_core),
@@ -91,7 +92,8 @@
     .cfg_passes      (cfg_passes),
     .cfg_curve_shift (cfg_curve_shift),
     .cfg_curve       (cfg_curve),
-    .cfg_penalty     (cfg_penalty)
+    .cfg_penalty     (cfg_penalty),
+    .tie_previous    (tie_previous)
   );
 
   // ERROR COUNTING
@@ -118,6 +120,7 @@
   config_set active;
   logic model_pending;
   logic model_error;
+  logic model_tie_previous;
   bit model_valid = 0;
 
   function automatic config_set reset_set();
@@ -150,6 +153,7 @@
   function automatic logic [31:0] model_read(input logic [5:0] word, input logic idle_now);
     logic [31:0] value = '0;
     case (word)
+      0: value[0] = model_tie_previous;
       1: value[0] = model_pending;
       2: value[1:0] = {idle_now, model_error};
       3: value = {5'd0, staged.height, 10'd0, staged.width};
@@ -166,7 +170,7 @@
           end
         end
       end
-      11: value = {20'd0, 4'd0, 4'd0, 4'(LANES)};
+      11: value = {20'd0, 4'd1, 4'd0, 4'(LANES)};
       default: value = '0;
     endcase
     return value;
@@ -174,6 +178,7 @@
 
   task automatic model_write(input logic [5:0] word, input logic [31:0] data);
     case (word)
+      0: model_tie_previous = data[0];
       3: begin
         staged.width = data[5:0];
         staged.height = data[26:16];
@@ -233,6 +238,7 @@
       active = reset_set();
       model_pending = 0;
       model_error = 0;
+      model_tie_previous = 0;
       model_valid = 1;
       core_release_cycle = core_cycle + 1;
       commit_history = '0;
@@ -293,6 +299,7 @@
   // Active set check
   always @(negedge clk_core) begin
     if (model_valid) begin
+      if (tie_previous !== model_tie_previous) fail($sformatf("tie_previous %b, expected %b", tie_previous, model_tie_previous));
       if (cfg_width_tiles !== active.width) fail($sformatf("cfg_width_tiles %0d, expected %0d", cfg_width_tiles, active.width));
       if (cfg_height_rows !== active.height) fail($sformatf("cfg_height_rows %0d, expected %0d", cfg_height_rows, active.height));
       if (cfg_passes !== active.passes) fail($sformatf("cfg_passes %0d, expected %0d", cfg_passes, active.passes));
@@ -556,7 +563,7 @@
     read_expect(8'h20, 32'h3C38_3430);
     read_expect(8'h24, 32'h4404_4440);
     read_expect(8'h28, 32'h0444_4044);
-    read_expect(8'h2C, 32'(LANES));
+    read_expect(8'h2C, 32'h100 | 32'(LANES));
   endtask
 
   task automatic frame_start_pulse();
--- a/tests/unit/relax_tb.sv
+++ b/tests/unit/relax_tb.sv
@@ -18,6 +18,9 @@
 
   int failures = 0;
 
+  // Tie rule of the ECO revision, set by +tie_previous and changed only while the lanes are idle
+  logic tie_previous = 1'b0;
+
   function automatic void fail(input string message);
     failures++;
     if (failures <= MAX_REPORTS) begin
@@ -47,6 +50,7 @@
     int       rows_present;
     int       passes;
     bit       frame_first;
+    bit       tie_previous;
     bit [63:0] penalty;
     int       data_term[TILE_ROWS][64][4];
     int       up_weight[TILE_ROWS][64];
@@ -89,8 +93,10 @@
           for (int column = 0; column < 64; column++) begin
             int best;
             int best_cost;
+            int previous_cost;
             best = 0;
             best_cost = 1 << 30;
+            previous_cost = 0;
             for (int own = 0; own < 4; own++) begin
               int cost;
               cost = data_term[row][column][own];
@@ -108,11 +114,17 @@
               if (row < rows_present - 1) begin
                 cost += down_weight(row, column) * penalty_of(own, label[row + 1][column]);
               end
+              if (own == label[row][column]) begin
+                previous_cost = cost;
+              end
               if (cost < best_cost) begin
                 best = own;
                 best_cost = cost;
               end
             end
+            if (tie_previous && previous_cost == best_cost) begin
+              best = label[row][column];
+            end
             label[row][column] = 2'(best);
           end
         end
@@ -153,7 +165,36 @@
   endclass
 
   // TILE CONTENTS
-  typedef enum int {SPREAD, TIES, ROW_ZERO} kind_t;
+  typedef enum int {SPREAD, TIES, ROW_ZERO, TIE_PAIRS} kind_t;
+
+  // Costs of a directed tie block and its old label: review case R8 twice, every set of tied labels
+  // with every old label, then random sets.
+  function automatic void tie_pair_costs(input int index, output int costs[4], output int previous);
+    int lowest;
+    int mask;
+    if (index < 2) begin
+      costs = '{5, 9, 5, 8};
+      previous = 3 - index;
+      return;
+    end
+    if (index < 62) begin
+      previous = (index - 2) / 15;
+      mask = (index - 2) % 15 + 1;
+    end else begin
+      previous = random_below(4);
+      mask = random_range(1, 15);
+    end
+    lowest = random_range(5, 40);
+    for (int label = 0; label < 4; label++) begin
+      if (mask[label]) begin
+        costs[label] = lowest;
+      end else if (label == previous) begin
+        costs[label] = lowest + random_range(1, 3);
+      end else begin
+        costs[label] = lowest + random_range(1, 9);
+      end
+    end
+  endfunction
 
   function automatic Tile make_tile(input kind_t kind, input int passes, input int rows_present,
                                     input bit frame_first);
@@ -162,6 +203,7 @@
     tile.passes = passes;
     tile.rows_present = rows_present;
     tile.frame_first = frame_first;
+    tile.tie_previous = tie_previous;
 
     // Penalty table, zero on the diagonal most of the time
     for (int own = 0; own < 4; own++) begin
@@ -232,9 +274,40 @@
       tile.penalty[4 * (4 * 3 + 2) +: 4] = 4'd2;
     end
 
+    // Each odd column is a directed block whose left neighbour, an anchor, holds the block's old
+    // label. The penalty adds 4 when the two labels are equal and the block's data term for that label
+    // is 4 lower, so its costs are exactly the directed ones and its initial label is the old one.
+    if (kind == TIE_PAIRS) begin
+      for (int own = 0; own < 4; own++) begin
+        for (int neighbour = 0; neighbour < 4; neighbour++) begin
+          tile.penalty[4 * (4 * own + neighbour) +: 4] = own == neighbour ? 4'd4 : 4'd0;
+        end
+      end
+      for (int row = 0; row < TILE_ROWS; row++) begin
+        for (int pair = 0; pair < 32; pair++) begin
+          int costs[4];
+          int previous;
+          tie_pair_costs(32 * row + pair, costs, previous);
+          for (int own = 0; own < 4; own++) begin
+            tile.data_term[row][2 * pair][own] = own == previous ? 0 : 1023;
+            tile.data_term[row][2 * pair + 1][own] = own == previous ? costs[own] - 4 : costs[own];
+          end
+          tile.up_weight[row][2 * pair] = 0;
+          tile.up_weight[row][2 * pair + 1] = 0;
+          tile.left_weight[row][2 * pair] = 0;
+          tile.left_weight[row][2 * pair + 1] = 1;
+        end
+      end
+    end
+
     tile.set_initial_labels();
     tile.relax();
 
+    // R8: old label 3 gives 0 under either rule, old label 2 keeps 2 only under the tie rule.
+    if (kind == TIE_PAIRS && (tile.label[0][1] != 2'd0 || tile.label[0][3] != (tile.tie_previous ? 2'd2 : 2'd0))) begin
+      fail($sformatf("model gives labels %0d and %0d for review case R8", tile.label[0][1], tile.label[0][3]));
+    end
+
     if (kind == ROW_ZERO && tile.label[0][5] != 2'd1) begin
       fail($sformatf("model gives label %0d for the row 0 example", tile.label[0][5]));
     end
@@ -400,6 +473,7 @@
       .schedule_previous_real(schedule_previous_real[lane]),
       .relax_buffer          (relax_buffer),
       .relax_penalty         (relax_penalty),
+      .tie_previous          (tie_previous),
       .bank_read_valid       (bank_read_valid[lane]),
       .bank_read_row         (bank_read_row[lane]),
       .bank_read_column      (bank_read_column[lane]),
@@ -644,7 +718,8 @@
     if ($value$plusargs("seed=%d", seed)) begin
       random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
     end
-    $display("relax_tb: LANES %0d", LANES);
+    tie_previous = $test$plusargs("tie_previous");
+    $display("relax_tb: LANES %0d, tie rule %s", LANES, tie_previous ? "on" : "off");
     above_labels = 'x;
 
     // Reset
@@ -669,6 +744,12 @@
     drain(20000);
     $display("row 0 cases done, %0d tiles out", tiles_out);
 
+    // Directed ties, one pass and three
+    load_tile(make_tile(TIE_PAIRS, 1, 16, 1'b1));
+    load_tile(make_tile(TIE_PAIRS, 3, 16, 1'b0));
+    drain(20000);
+    $display("directed tie cases done, %0d tiles out", tiles_out);
+
     // Random tiles with stalls on both sides, the first ones with 1 and 16 rows and 12 passes
     ready_percent = 70;
     load_gap_percent = 20;
@@ -717,6 +798,15 @@
       end
     end
 
+    // The other tie rule, set while the lanes are idle
+    tie_previous = !tie_previous;
+    ready_percent = 100;
+    load_tile(make_tile(TIE_PAIRS, 2, 16, 1'b0));
+    load_tile(make_tile(TIES, 4, 16, 1'b0));
+    drain(20000);
+    tie_previous = !tie_previous;
+    $display("other tie rule done, %0d tiles out", tiles_out);
+
     // Core reset while the output is stalled with a beat waiting
     ready_percent = 0;
     load_tile(make_tile(SPREAD, 1, 4, 1'b1));
--- a/tests/unit/run_relax.sh
+++ b/tests/unit/run_relax.sh
@@ -21,6 +21,8 @@
     "lanes2_seed3 +seed=3 --param=LANES=2"
     "lanes2_seed4 +seed=4 --param=LANES=2"
     "random_start +seed=5 --random-start=5"
+    "lanes4_tie_seed6 +seed=6 +tie_previous"
+    "lanes2_tie_seed7 +seed=7 +tie_previous --param=LANES=2"
 )
 
 passed=0
--- a/tests/unit/top_smoke_tb.sv
+++ b/tests/unit/top_smoke_tb.sv
@@ -262,7 +262,7 @@
 
     // Configuration
     read_register(8'h2C, data);
-    if (data !== 32'(LANES)) fail($sformatf("INFO %h, expected %0d lanes in the base revision", data, LANES));
+    if (data !== (32'h100 | 32'(LANES))) fail($sformatf("INFO %h, expected %0d lanes in revision 1", data, LANES));
     write_register(8'h0C, {5'd0, 11'd16, 10'd0, 6'd1});
     write_register(8'h10, {20'd0, curve_shift, 4'd0, 4'(passes)});
     for (int index = 0; index < 4; index++) begin
