--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -238,6 +238,7 @@
   occ_cost_banks #(.LANES(LANES)) cost_banks (
     .clock         (clk_core),
     .reset_n       (core_reset_n),
+    .scan_mode     (scan_mode),
     .write_a_valid (write_a_valid),
     .write_a_buffer(write_a_buffer),
     .write_a_row   (write_a_row),
@@ -269,6 +270,7 @@
   occ_label_plane #(.LANES(LANES)) label_plane (
     .clock              (clk_core),
     .reset_n            (core_reset_n),
+    .scan_mode          (scan_mode),
     .lane_read_valid    (plane_read_valid),
     .lane_read_address  (plane_read_address),
     .lane_write_valid   (plane_write_valid),
--- a/rtl/occ_cost_banks.sv
+++ b/rtl/occ_cost_banks.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                                clock,
   input  logic                                reset_n,      // checks only
+  input  logic                                scan_mode,
 
   // Ingest write channels, never on one bank in one cycle
   input  logic                                write_a_valid,
@@ -63,6 +64,7 @@
 
     occ_sram_256x64 memory (
       .clock       (clock),
+      .test_enable (scan_mode),
       .enable      (write_a_hit || write_b_hit || read_hit),
       .write_enable(write_a_hit || write_b_hit),
       .address     (address),
--- a/rtl/occ_ingest.sv
+++ b/rtl/occ_ingest.sv
@@ -347,6 +347,7 @@
 
   occ_sram_2048x39 above_store (
     .clock       (clk_core),
+    .test_enable (scan_mode),
     .enable      (core_reset_n && (above_early_access || above_late_write)),
     .write_enable(above_late_write || beat_held_back),
     .address     ({tile_index, above_late_write ? stage1_column : beat_column}),
@@ -362,6 +363,7 @@
 
   occ_regfile_64x64 previous_store (
     .clock        (clk_core),
+    .test_enable  (scan_mode),
     .read_enable  (core_reset_n && beat_taken && beat_row != 4'd0),
     .read_address (beat_column),
     .read_data    (previous_read_data),
--- a/rtl/occ_label_plane.sv
+++ b/rtl/occ_label_plane.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                            clock,
   input  logic                            reset_n,   // checks only
+  input  logic                            scan_mode,
 
   // Lanes, whose fixed schedule never puts two of them on one port
   input  logic [LANES-1:0]                lane_read_valid,
@@ -68,6 +69,7 @@
 
   occ_regfile_64x64 memory (
     .clock        (clock),
+    .test_enable  (scan_mode),
     .read_enable  (lane_reading || output_read_valid),
     .read_address (lane_reading ? lane_read_word : output_read_address),
     .read_data    (read_data),
--- a/rtl/occ_regfile_64x64.sv
+++ b/rtl/occ_regfile_64x64.sv
@@ -1,6 +1,7 @@
 // One-read one-write 64x64 register-file macro on a single clock.
 module occ_regfile_64x64 (
   input  logic        clock,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -9,9 +10,28 @@
   input  logic [63:0] write_data
 );
 
+  // CLOCK GATES
+  // The read clock runs only in read cycles and the write clock only in write cycles.
+  logic read_clock;
+  logic write_clock;
+
+  occ_clock_gate read_gate (
+    .clock      (clock),
+    .enable     (read_enable),
+    .test_enable(test_enable),
+    .gated_clock(read_clock)
+  );
+
+  occ_clock_gate write_gate (
+    .clock      (clock),
+    .enable     (write_enable),
+    .test_enable(test_enable),
+    .gated_clock(write_clock)
+  );
+
   fakeregfile_64x64 memory (
-    .rclk     (clock),
-    .wclk     (clock),
+    .rclk     (read_clock),
+    .wclk     (write_clock),
     .ren_in   (read_enable),
     .raddr_in (read_address),
     .rdata_out(read_data),
--- a/rtl/occ_sram_2048x39.sv
+++ b/rtl/occ_sram_2048x39.sv
@@ -1,6 +1,7 @@
 // Above-row store: one 2048x39 single-port SRAM macro.
 module occ_sram_2048x39 (
   input  logic        clock,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [10:0] address,
@@ -8,8 +9,19 @@
   output logic [38:0] read_data
 );
 
+  // CLOCK GATE
+  // The macro's clock runs only in the cycles in which it is accessed.
+  logic memory_clock;
+
+  occ_clock_gate clock_gate (
+    .clock      (clock),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clock(memory_clock)
+  );
+
   fakeram7_2048x39 memory (
-    .clk    (clock),
+    .clk    (memory_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
--- a/rtl/occ_sram_256x64.sv
+++ b/rtl/occ_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Cost bank memory: one 256x64 single-port SRAM macro.
 module occ_sram_256x64 (
   input  logic        clock,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -8,8 +9,19 @@
   output logic [63:0] read_data
 );
 
+  // CLOCK GATE
+  // The macro's clock runs only in the cycles in which it is accessed.
+  logic memory_clock;
+
+  occ_clock_gate clock_gate (
+    .clock      (clock),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clock(memory_clock)
+  );
+
   fakeram_256x64 memory (
-    .clk    (clock),
+    .clk    (memory_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
