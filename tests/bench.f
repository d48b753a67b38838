rtl/occ_pkg.sv
rtl/occ.sv
rtl/occ_clock_gate.sv
rtl/occ_compare_select.sv
rtl/occ_cost_banks.sv
rtl/occ_ingest.sv
rtl/occ_ingest_argmin.sv
rtl/occ_ingest_weight.sv
rtl/occ_label_plane.sv
rtl/occ_lane.sv
rtl/occ_lane_argmin.sv
rtl/occ_lane_cost.sv
rtl/occ_output.sv
rtl/occ_regfile_64x64.sv
rtl/occ_regs.sv
rtl/occ_regs_port.sv
rtl/occ_reset_sync.sv
rtl/occ_sequencer.sv
rtl/occ_sram_2048x39.sv
rtl/occ_sram_256x64.sv
rtl/occ_sync_bit.sv
tb/macros/fakeram_256x64.v
tb/macros/fakeram7_2048x39.v
tb/macros/fakeregfile_64x64.v
tb/cells/ICGx2_ASAP7_75t_L.v
tb/occ_tb_pkg.sv
tb/occ_tb.sv
