--- a/tests/bench.f
+++ b/tests/bench.f
@@ -19,7 +19,7 @@
 rtl/occ_sram_2048x39.sv
 rtl/occ_sram_256x64.sv
 rtl/occ_sync_bit.sv
-tb/macros/fakeram_256x64.v
+tb/macros_gated/fakeram_256x64.v
 tb/macros/fakeram7_2048x39.v
 tb/macros/fakeregfile_64x64.v
 tb/cells/ICGx2_ASAP7_75t_L.v
--- a/tests/unit/relax_tb.f
+++ b/tests/unit/relax_tb.f
@@ -11,6 +11,6 @@
 rtl/occ_sram_256x64.sv
 rtl/occ_regfile_64x64.sv
 tb/cells/ICGx2_ASAP7_75t_L.v
-tb/macros/fakeram_256x64.v
+tb/macros_gated/fakeram_256x64.v
 tb/macros/fakeregfile_64x64.v
 tests/unit/relax_tb.sv
--- a/tests/unit/top_smoke_tb.f
+++ b/tests/unit/top_smoke_tb.f
@@ -21,6 +21,6 @@
 rtl/occ_sync_bit.sv
 tb/cells/ICGx2_ASAP7_75t_L.v
 tb/macros/fakeram7_2048x39.v
-tb/macros/fakeram_256x64.v
+tb/macros_gated/fakeram_256x64.v
 tb/macros/fakeregfile_64x64.v
 tests/unit/top_smoke_tb.sv
--- a/tests/unit/regs_tb.f
+++ b/tests/unit/regs_tb.f
@@ -3,4 +3,6 @@
 rtl/occ_reset_sync.sv
 rtl/occ_regs_port.sv
 rtl/occ_regs.sv
+rtl/occ_clock_gate.sv
+tb/cells/ICGx2_ASAP7_75t_L.v
 tests/unit/regs_tb.sv
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -75,6 +75,7 @@
 
   occ_regs #(.LANES(LANES)) dut (
     .clk_core        (clk_core),
+    .scan_mode       (1'b0),
     .clk_reg         (clk_reg),
     .core_reset_n    (core_reset_n),
     .reg_reset_n     (reg_reset_n),
--- a/tests/unit/relax_tb.sv
+++ b/tests/unit/relax_tb.sv
@@ -427,6 +427,7 @@
 
   occ_sequencer #(.LANES(LANES)) sequencer (
     .clock                 (clock),
+    .scan_mode             (1'b0),
     .reset_n               (reset_n),
     .load_buffer           (load_buffer),
     .load_allowed          (load_allowed),
