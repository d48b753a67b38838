--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -80,6 +80,7 @@
 
   occ_regs #(.LANES(LANES)) regs (
     .clk_core        (clk_core),
+    .scan_mode       (scan_mode),
     .clk_reg         (clk_reg),
     .core_reset_n    (core_reset_n),
     .reg_reset_n     (reg_reset_n),
@@ -197,6 +198,7 @@
 
   occ_sequencer #(.LANES(LANES)) sequencer (
     .clock                 (clk_core),
+    .scan_mode             (scan_mode),
     .reset_n               (core_reset_n),
     .load_buffer           (load_buffer),
     .load_allowed          (load_allowed),
--- a/rtl/occ_ingest.sv
+++ b/rtl/occ_ingest.sv
@@ -389,6 +389,19 @@
         collected_labels[2*column +: 2] <= stage1_label;
       end
     end
+  end
+
+  // A word completes every 32 columns, and its slot is clocked only then.
+  logic slot_clock;
+
+  occ_clock_gate slot_gate (
+    .clock      (datapath_clock),
+    .enable     (word_complete),
+    .test_enable(scan_mode),
+    .gated_clock(slot_clock)
+  );
+
+  always_ff @(posedge slot_clock) begin
     if (word_complete) begin
       slot_data <= {stage1_label, collected_labels};
       slot_address <= {tile_buffer, stage1_row, stage1_column[5]};
@@ -444,11 +457,35 @@
   assign above_label_write = stage2_valid && stage2_row == 4'd0;
   assign above_label = stage2_up_zero ? 2'd0 : stage2_above_label;
 
-  always_ff @(posedge datapath_clock) begin
+  // Each buffer's above labels load only in the first tile row, so each set is clocked behind a
+  // gate of its own.
+  logic above_clock_0;
+  logic above_clock_1;
+
+  occ_clock_gate above_gate_0 (
+    .clock      (datapath_clock),
+    .enable     (above_label_write && !tile_buffer),
+    .test_enable(scan_mode),
+    .gated_clock(above_clock_0)
+  );
+
+  occ_clock_gate above_gate_1 (
+    .clock      (datapath_clock),
+    .enable     (above_label_write && tile_buffer),
+    .test_enable(scan_mode),
+    .gated_clock(above_clock_1)
+  );
+
+  always_ff @(posedge above_clock_0) begin
     for (int column = 0; column < 64; column++) begin
       if (above_label_write && stage2_column == 6'(column) && !tile_buffer) begin
         above_labels_0[2*column +: 2] <= above_label;
       end
+    end
+  end
+
+  always_ff @(posedge above_clock_1) begin
+    for (int column = 0; column < 64; column++) begin
       if (above_label_write && stage2_column == 6'(column) && tile_buffer) begin
         above_labels_1[2*column +: 2] <= above_label;
       end
--- a/rtl/occ_regs.sv
+++ b/rtl/occ_regs.sv
@@ -7,6 +7,7 @@
   input  logic        core_reset_n,
   input  logic        reg_reset_n,
   input  logic        reg_reset_core_n,
+  input  logic        scan_mode,
 
   // Register port
   input  logic        reg_req,
@@ -124,6 +125,17 @@
   end
 
   // STAGED SET
+  // The staged and committed sets change only on register writes and commits, so each is clocked
+  // behind a gate of its own that opens for those cycles and for the reset.
+  logic staged_clock;
+
+  occ_clock_gate staged_gate (
+    .clock      (clk_core),
+    .enable     (!core_reset_n || write_access),
+    .test_enable(scan_mode),
+    .gated_clock(staged_clock)
+  );
+
   logic [5:0]  staged_width;
   logic [10:0] staged_height;
   logic [3:0]  staged_passes;
@@ -134,7 +146,7 @@
   logic        error_flag;
   logic        tile_dropped_flag;
 
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge staged_clock) begin
     if (!core_reset_n) begin
       staged_width <= WIDTH_RESET;
       staged_height <= HEIGHT_RESET;
@@ -144,7 +156,7 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge staged_clock) begin
     if (!core_reset_n) begin
       staged_passes <= PASSES_RESET;
       staged_curve_shift <= CURVE_SHIFT_RESET;
@@ -165,7 +177,7 @@
     assign write_penalty[word] = write_access & (request_word == WORD_PENALTY0 + 6'(word));
   end
 
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge staged_clock) begin
     if (!core_reset_n) begin
       staged_curve <= CURVE_RESET;
     end else begin
@@ -177,7 +189,7 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge staged_clock) begin
     if (!core_reset_n) begin
       staged_penalty <= PENALTY_RESET;
     end else begin
@@ -242,7 +254,16 @@
   assign height_clamped = (staged_height == 11'd0) ? 11'd1 : staged_height;
   assign passes_clamped = (staged_passes == 4'd0) ? 4'd1 : (staged_passes > 4'd12) ? 4'd12 : staged_passes;
 
-  always_ff @(posedge clk_core) begin
+  logic config_clock;
+
+  occ_clock_gate config_gate (
+    .clock      (clk_core),
+    .enable     (!core_reset_n || (frame_start && commit_pending)),
+    .test_enable(scan_mode),
+    .gated_clock(config_clock)
+  );
+
+  always_ff @(posedge config_clock) begin
     if (!core_reset_n) begin
       cfg_width_tiles <= WIDTH_RESET;
       cfg_height_rows <= HEIGHT_RESET;
--- a/rtl/occ_sequencer.sv
+++ b/rtl/occ_sequencer.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                              clock,
   input  logic                              reset_n,
+  input  logic                              scan_mode,
 
   // Ingest
   output logic                              load_buffer,
@@ -52,8 +53,18 @@
   logic [1:0][63:0]         penalty;
   logic [1:0][ROW_BITS-1:0] last_row;
   logic [1:0]               frame_first;
+  logic                     descriptor_clock;
 
-  always_ff @(posedge clock) begin
+  // The descriptors and the relaxing penalties load once a tile, so they are clocked behind gates
+  // that open only for those loads.
+  occ_clock_gate descriptor_gate (
+    .clock      (clock),
+    .enable     (tile_loaded),
+    .test_enable(scan_mode),
+    .gated_clock(descriptor_clock)
+  );
+
+  always_ff @(posedge descriptor_clock) begin
     if (tile_loaded) begin
       last_pass[load_buffer] <= tile_passes - 4'd1;
       penalty[load_buffer] <= tile_penalty;
@@ -110,7 +121,16 @@
   // RELAXING PENALTIES
   // The lanes multiply by these entries in many places, so a copy taken at the start keeps the
   // buffer choice out of those paths.
-  always_ff @(posedge clock) begin
+  logic penalty_clock;
+
+  occ_clock_gate penalty_gate (
+    .clock      (clock),
+    .enable     (start),
+    .test_enable(scan_mode),
+    .gated_clock(penalty_clock)
+  );
+
+  always_ff @(posedge penalty_clock) begin
     if (start) begin
       relax_penalty <= penalty[relax_buffer];
     end
