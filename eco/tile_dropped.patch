--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -68,6 +68,7 @@
   // REGISTERS
   logic        frame_start;
   logic        framing_error;
+  logic        tile_dropped;
   logic        idle;
   logic [5:0]  cfg_width_tiles;
   logic [10:0] cfg_height_rows;
@@ -90,6 +91,7 @@
     .reg_rdata       (reg_rdata),
     .frame_start     (frame_start),
     .framing_error   (framing_error),
+    .tile_dropped    (tile_dropped),
     .idle            (idle),
     .cfg_width_tiles (cfg_width_tiles),
     .cfg_height_rows (cfg_height_rows),
@@ -142,6 +144,7 @@
     .cfg_penalty       (cfg_penalty),
     .frame_start       (frame_start),
     .framing_error     (framing_error),
+    .tile_dropped      (tile_dropped),
     .idle              (ingest_idle),
     .load_buffer       (load_buffer),
     .load_allowed      (load_allowed),
--- a/rtl/occ_ingest.sv
+++ b/rtl/occ_ingest.sv
@@ -22,6 +22,7 @@
   input  logic [63:0]  cfg_penalty,
   output logic         frame_start,
   output logic         framing_error,
+  output logic         tile_dropped,
   output logic         idle,
 
   // Sequencer
@@ -150,6 +151,10 @@
   // A TUSER beat or an error drops whatever the pipeline still holds of the tile before it.
   assign flush = beat_valid && (beat_tuser || beat_error);
 
+  // Only a tile with beats taken and its last beat still to come is lost. Once the last beat is taken no
+  // beat is accepted until the tile is loaded, so a complete tile is never cut.
+  assign tile_dropped = flush && tile_open;
+
   // TILE COMPLETION
   logic last_tile_in_row;
 
--- a/rtl/occ_regs.sv
+++ b/rtl/occ_regs.sv
@@ -21,2 +21,3 @@
   input  logic        framing_error,
+  input  logic        tile_dropped,
   input  logic        idle,
@@ -129,2 +130,3 @@
   logic        error_flag;
+  logic        tile_dropped_flag;
 
@@ -208,2 +210,12 @@
 
+  always_ff @(posedge clk_core) begin
+    if (!core_reset_n) begin
+      tile_dropped_flag <= 1'b0;
+    end else if (tile_dropped) begin
+      tile_dropped_flag <= 1'b1;
+    end else if (write_access && request_word == WORD_STATUS && request_data[2]) begin
+      tile_dropped_flag <= 1'b0;
+    end
+  end
+
   // ACTIVE SET
@@ -236,2 +248,5 @@
   // READ DATA
+  // INFO[11:8] holds feature bits: 8 the tie-break rule, 9 TILE_DROPPED.
+  localparam logic [3:0] FEATURE_TILE_DROPPED = 4'b0010;
+
   logic [31:0] read_value;
@@ -248,3 +263,3 @@
       WORD_COMMIT: read_value = {31'd0, commit_pending};
-      WORD_STATUS: read_value = {30'd0, idle, error_flag};
+      WORD_STATUS: read_value = {29'd0, tile_dropped_flag, idle, error_flag};
       WORD_FRAME: read_value = {5'd0, staged_height, 10'd0, staged_width};
@@ -257,3 +272,3 @@
       WORD_PENALTY1: read_value = staged_penalty[63:32];
-      WORD_INFO: read_value = {20'd0, REVISION, 4'd0, 4'(LANES)};
+      WORD_INFO: read_value = {20'd0, REVISION | FEATURE_TILE_DROPPED, 4'd0, 4'(LANES)};
       default: read_value = 32'd0;
