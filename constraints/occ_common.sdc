# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate in place of the 5% of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# INGEST
set ingest_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_edge -max 400 $ingest_inputs
set_input_delay {*}$core_edge -min 0 $ingest_inputs
set_output_delay {*}$core_edge -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# LABEL OUTPUT
set label_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_edge -max 500 $label_outputs
set_output_delay {*}$core_edge -min 0 $label_outputs
set_input_delay {*}$core_edge -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 4500 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 4500 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# SCAN
# Chain 7 holds the clk_reg flops and the other chains the clk_core flops. Each chain takes the budget
# of the functional ports on its clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 400 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[7]}]

# The layout leaves scan_en free so that the shift paths get hold repair in the functional timing too.
# scan_en only changes while the clocks are stopped between shift and capture, or at the 100 MHz shift
# clock. Its setup is therefore timed in the shift mode, against the shift clock, and not against the
# 1 GHz core clock. Its hold stays timed here as well.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ASYNCHRONOUS BOUND
# Resets and crossings must reach their first stage within one core cycle, so a
# speed grade with a shorter period sets a tighter bound before it reads this file.
if {![info exists asynchronous_bound]} {
    set asynchronous_bound 1000
}

# RESET INPUTS
# rst_core_n and rst_reg_n are asynchronous. Functionally they reach only the first stage of their
# synchronizers, but synthesis folds the scan bypass into the reset tree, so the bound covers every
# path from the ports. It keeps the synchronized reset two to three cycles behind the port.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay $asynchronous_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# REGISTER PORT CROSSINGS
# The request and acknowledge cross through two-flop synchronizers. The held word and data, and the
# read data, are sampled only after the handshake bit has passed its synchronizer, so one clk_core
# cycle of delay keeps them settled in time and hold has no meaning.
set reg_side [get_cells regs.port.request*]
set core_side [get_cells {regs.acknowledge_core* regs.read_hold*}]
set_max_delay $asynchronous_bound -ignore_clock_latency -from $reg_side -to [get_clocks clk_core]
set_false_path -hold -from $reg_side -to [get_clocks clk_core]
set_max_delay $asynchronous_bound -ignore_clock_latency -from $core_side -to [get_clocks clk_reg]
set_false_path -hold -from $core_side -to [get_clocks clk_reg]
