--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -75,6 +75,7 @@
   logic [3:0]  cfg_curve_shift;
   logic [95:0] cfg_curve;
   logic [63:0] cfg_penalty;
+  logic        tie_previous;
 
   occ_regs #(.LANES(LANES)) regs (
     .clk_core        (clk_core),
@@ -96,7 +97,8 @@
     .cfg_passes      (cfg_passes),
     .cfg_curve_shift (cfg_curve_shift),
     .cfg_curve       (cfg_curve),
-    .cfg_penalty     (cfg_penalty)
+    .cfg_penalty     (cfg_penalty),
+    .tie_previous    (tie_previous)
   );
 
   // INGEST
@@ -313,6 +315,7 @@
       .schedule_previous_real(schedule_previous_real[lane]),
       .relax_buffer          (relax_buffer),
       .relax_penalty         (relax_penalty),
+      .tie_previous          (tie_previous),
       .bank_read_valid       (bank_read_valid[lane]),
       .bank_read_row         (bank_read_row[lane]),
       .bank_read_column      (bank_read_column[lane]),
--- a/rtl/occ_compare_select.sv
+++ b/rtl/occ_compare_select.sv
@@ -8,8 +8,8 @@
   output logic             right_less
 );
 
-  // The carry out of left + ~right + carry_in is set when right < left + carry_in. The base ties
-  // carry_in low, so a tie keeps the left operand, which always holds the lower label.
+  // The carry out of left + ~right + carry_in is set when right < left + carry_in, so a tie goes to
+  // the right operand only when carry_in is set. The left operand always holds the lower label.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [WIDTH:0] total;
   /* verilator lint_on UNUSEDSIGNAL */
--- a/rtl/occ_lane.sv
+++ b/rtl/occ_lane.sv
@@ -21,6 +21,7 @@
   // Relaxing tile
   input  logic                   relax_buffer,
   input  logic [63:0]            relax_penalty,
+  input  logic                   tie_previous,    // static, changes only while idle
 
   // Cost banks
   output logic                   bank_read_valid,
@@ -105,6 +106,19 @@
   assign label_out = row_labels[62];
   assign down_label_out = FIRST_LANE ? '0 : row_labels[BOTTOM_SLOT];
 
+  // TIE RULE LABELS
+  // The own old label is carried on below the bottom slot in the same slot order, so slot 1 meets
+  // the first argmin level and slot 0 the root. With the rule off the line holds label 0, which
+  // never sets a carry-in.
+  logic [BOTTOM_SLOT-1:0][LABEL_BITS-1:0] tie_labels;
+
+  always_ff @(posedge lane_clock) begin
+    tie_labels[BOTTOM_SLOT-1] <= tie_previous ? row_labels[BOTTOM_SLOT] : '0;
+    for (int slot = 0; slot < BOTTOM_SLOT - 1; slot++) begin
+      tie_labels[slot] <= tie_labels[slot + 1];
+    end
+  end
+
   // LABEL PLANE WRITES
   // A half row goes back once its last label is decided. Columns 0 to 31 go at position 32 and
   // columns 32 to 63 of the previous group's row at position 0, both from slots 31 to 62.
@@ -212,9 +226,11 @@
   );
 
   occ_lane_argmin argmin_stages (
-    .clock     (lane_clock),
-    .cost      (cost),
-    .best_label(best_label)
+    .clock        (lane_clock),
+    .cost         (cost),
+    .pair_previous(tie_labels[1]),
+    .root_previous(tie_labels[0]),
+    .best_label   (best_label)
   );
 
   // UP LABEL
--- a/rtl/occ_lane_argmin.sv
+++ b/rtl/occ_lane_argmin.sv
@@ -4,9 +4,22 @@
 (
   input  logic                            clock,
   input  logic [15:0][3:0][COST_BITS-1:0] cost,
+  input  logic [LABEL_BITS-1:0]           pair_previous,  // stage F, old label or 0
+  input  logic [LABEL_BITS-1:0]           root_previous,  // stage G, old label or 0
   output logic [15:0][LABEL_BITS-1:0]     best_label
 );
 
+  // TIE PREFERENCES
+  // A carry-in lets the right operand win a tie. A pair prefers label 1 or 3 only when it is the
+  // old label. The root prefers the second pair only when the old label is that pair's winner,
+  // because the old label may have lost inside its own pair.
+  logic        low_prefer;
+  logic        high_prefer;
+  logic [15:0] root_prefer;
+
+  assign low_prefer = pair_previous == 2'd1;
+  assign high_prefer = pair_previous == 2'd3;
+
   // NODES
   logic [15:0]                low_less;
   logic [15:0]                high_less;
@@ -17,24 +30,26 @@
   logic [15:0][COST_BITS-1:0] high_cost;
 
   for (genvar pair = 0; pair < 16; pair++) begin : trees
+    assign root_prefer[pair] = root_previous == {1'b1, high_right[pair]};
+
     occ_compare_select #(.WIDTH(COST_BITS)) low_node (
       .left      (cost[pair][0]),
       .right     (cost[pair][1]),
-      .carry_in  (1'b0),
+      .carry_in  (low_prefer),
       .right_less(low_less[pair])
     );
 
     occ_compare_select #(.WIDTH(COST_BITS)) high_node (
       .left      (cost[pair][2]),
       .right     (cost[pair][3]),
-      .carry_in  (1'b0),
+      .carry_in  (high_prefer),
       .right_less(high_less[pair])
     );
 
     occ_compare_select #(.WIDTH(COST_BITS)) root_node (
       .left      (low_cost[pair]),
       .right     (high_cost[pair]),
-      .carry_in  (1'b0),
+      .carry_in  (root_prefer[pair]),
       .right_less(root_less[pair])
     );
   end
--- a/rtl/occ_regs.sv
+++ b/rtl/occ_regs.sv
@@ -27,10 +27,14 @@
   output logic [3:0]  cfg_passes,
   output logic [3:0]  cfg_curve_shift,
   output logic [95:0] cfg_curve,
-  output logic [63:0] cfg_penalty
+  output logic [63:0] cfg_penalty,
+
+  // Static control
+  output logic        tie_previous
 );
 
   // WORD ADDRESSES
+  localparam logic [5:0] WORD_CONTROL = 6'd0;
   localparam logic [5:0] WORD_COMMIT = 6'd1;
   localparam logic [5:0] WORD_STATUS = 6'd2;
   localparam logic [5:0] WORD_FRAME = 6'd3;
@@ -48,7 +52,7 @@
   localparam logic [10:0] HEIGHT_RESET = 11'd1080;
   localparam logic [3:0] PASSES_RESET = 4'd8;
   localparam logic [3:0] CURVE_SHIFT_RESET = 4'd2;
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
 
   function automatic logic [95:0] curve_reset();
     for (int entry = 0; entry < 16; entry++) begin
@@ -183,6 +187,17 @@
     end
   end
 
+  // CONTROL
+  // The tie rule bypasses the staged set and reaches the lanes at once. Software changes it only
+  // while STATUS.IDLE is set, so no tile sees both rules.
+  always_ff @(posedge clk_core) begin
+    if (!core_reset_n) begin
+      tie_previous <= 1'b0;
+    end else if (write_access && request_word == WORD_CONTROL) begin
+      tie_previous <= request_data[0];
+    end
+  end
+
   // COMMIT AND STATUS
   // A COMMIT write in the same cycle as a frame start stays pending for the next frame.
   always_ff @(posedge clk_core) begin
@@ -245,6 +260,7 @@
 
   always_comb begin
     case (request_word)
+      WORD_CONTROL: read_value = {31'd0, tie_previous};
       WORD_COMMIT: read_value = {31'd0, commit_pending};
       WORD_STATUS: read_value = {30'd0, idle, error_flag};
       WORD_FRAME: read_value = {5'd0, staged_height, 10'd0, staged_width};
