rtl/occ_pkg.sv
rtl/occ_compare_select.sv
rtl/occ_lane_cost.sv
rtl/occ_lane_argmin.sv
rtl/occ_lane.sv
rtl/occ_sequencer.sv
rtl/occ_output.sv
rtl/occ_cost_banks.sv
rtl/occ_label_plane.sv
rtl/occ_clock_gate.sv
rtl/occ_sram_256x64.sv
rtl/occ_regfile_64x64.sv
tb/cells/ICGx2_ASAP7_75t_L.v
tb/macros/fakeram_256x64.v
tb/macros/fakeregfile_64x64.v
tests/unit/relax_tb.sv
