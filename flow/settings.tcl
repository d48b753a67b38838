# DESIGN
set design_name occ
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_flavors {R L SL}
set liberty_flavors {LVT RVT SLVT}
set liberty_groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
set above_store_master fakeram7_2048x39
set bank_master fakeram_256x64
set regfile_master fakeregfile_64x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FLOORPLAN
set site_name asap7sc7p5t
# The outline is frozen at the numbers derived in the plan from the RTL-freeze
# synthesis. The die is exactly 2:1 and the core is the die less its margins.
set die_width 132.57
set die_height 265.14
set core_margin 2.16
set core_utilization 0.52
set macro_halo 2.0
set macro_track_margin 0.1
set row_min_width 14.0
set ingest_channel 20.0
set bank_row_gap 4.0
# Bank rows from the top edge, by bank number modulo 4. Lane k reads the banks
# whose number modulo 4, modulo the lane count, is k.
set lane_count 4
set bank_row_order {0 1 2 3}
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set label_plane_pattern *label_plane*
set orientation_above_store MY
set orientation_bank_west MY
set orientation_bank_east R0
set orientation_label_plane R0
set orientation_previous_store MY

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {s_axis_*}
set pins_east {m_axis_*}
set pins_south {reg_* clk_reg rst_* scan_*}
set pin_corner_clock clk_core
set pin_corner_offset 1.0
set pin_corner_limit 5.0

# TAPS AND TIES
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_separation 5

# POWER GRID
set supply_pin_layers {M8 M9}
set rail_width 0.018
set m5_strap {0.12 0.072 2.16 1.5}
set m6_strap {0.288 0.096 4.32 1.504}
set m7_strap {0.544 0.192 10.8 2.0}
set m8_strap {1.6 1.0 21.6 4.0}
set m9_strap {1.6 1.0 21.6 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62
set place_seed 1
set place_setup_margin 0

# SPARE CELLS
# Clusters for metal-only changes are placed after global placement. Control
# units get a site within 20 um of every register, lanes within 30 um and every
# cell within 35 um, so that repair and tree buffers stay within 40 um. The register block and the ingest take the larger mix,
# sized from the trial of the TILE_DROPPED change so that their clusters hold
# that change twice over.
set spare_prefix spare_
set spare_flavor ASAP7_75t_R
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 NOR3x1 AND3x1 OR3x1 AO22x1 OA22x2 XOR2x1 INVx1 INVx1 BUFx8 INVx8}
set spare_control_mix {
  NOR2x1 NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1 NAND2x1 OR2x2 OR2x2 OR2x2 AND2x2 AND2x2
  AND3x1 AND3x1 AND3x1 NOR3x1 NOR3x1 NOR3x1 NAND3x1 NAND3x1 INVx1 INVx1
  OR3x1 AO22x1 OA22x2 XOR2x1 BUFx8 INVx8
}
set spare_flop SDFHx1
set spare_tie_low TIELOx1
set spare_control_units {regs ingest sequencer label_output}
set spare_large_units {regs ingest}
set spare_lane_pattern lanes*
set spare_control_radius 20
set spare_lane_radius 30
set spare_core_radius 35
set spare_register_clock_unit regs
set spare_register_clock_flops 2
# A metal-only change routes its new wiring on these layers.
set metal_change_layers M2-M4

# SCAN
set scan_flop_pattern {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_twin_replacement {SDF\1\2_\3}
set scan_chain_count 8
set scan_register_chain 7
set scan_core_clock clk_core
set scan_register_clock clk_reg
set scan_enable_port scan_en
set scan_asynchronous_inputs {rst_core_n rst_reg_n}
set scan_buffer_cell BUFx2_ASAP7_75t_R
set scan_inverter_cell INVx2_ASAP7_75t_R

# TIMING CORNERS
# From the clock tree on, each stage times the slow and the fast corner in
# one session. A fast library is named like its slow one with FF for SS, and
# the SRAM macros have one view that serves both.
set slow_scene ss
set fast_scene ff
set fast_library_map {_SS_ _FF_}

# CLOCK TREE
set clock_wire_layer M5
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_gate_pattern ICG*
# A clock gate that drives only macro clock pins is placed at its macro when
# this is set, and takes the given cell if one is named.
set macro_gate_placement 0
set macro_gate_cell {}
# Clock gates of register groups that load only now and then. They are left
# out of the trunk's centroid and never clock spare flops.
set group_gate_patterns {}

# TIMING REPAIR
set repair_setup_margin 10
# Detailed routing and extraction took up to 9 ps of hold at the fast corner
# from the global-route estimate, and a margin of 10 ps left 3.9 ps on a port
# path at sign-off, so the repair keeps 20 ps. A margin of 25 ps cost 4,000
# more hold buffers in the 1.2 GHz grade.
set repair_hold_margin 20
# Extracted slews came out up to 5% over the global-route estimate.
set repair_slew_margin 10
set repair_cap_margin 10
# Ports whose fanout is repaired once more with their case analysis lifted.
set repair_case_ports {}
set slvt_cell_pattern *_ASAP7_75t_SL
set slvt_share_limit 0.28
set physical_cell_patterns {TAPCELL* FILLER* DECAP*}

# ROUTING
set route_layer_adjustment 0.25
set route_setup_limit -50
set route_end_iteration 64

# FINISH
# Each threshold flavor has its own implant, so a gap takes fill of the
# flavor beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# TIE-BREAK ECO
# The control flop drives its enable to every lane, so it is the strongest of
# the family to keep the slew of that long net inside the limit. The line
# flops are given per slot of the delay line from slot 0, and the last entry
# serves the slots above. Slot 0 feeds all 16 roots, so its flops are the
# strongest size.
set eco_control_flop SDFHx4
set eco_line_flops {SDFHx4 SDFHx1}
set eco_column_buffer {}
set eco_column_inverter {}
set eco_decode_cell NOR2x2
set eco_decode_per_tree 0
set eco_chain_placement greedy
set eco_hold_rounds 0
