# CLOCKS
# The chip's clocks stand at the ports with no latency of their own, and every
# budget counts from them. The caller sets core_period, input_transition and
# derated. A caller may also set core_arrival and reg_arrival (ps): the chip's
# registers on the other side of each port are then clocked that much after
# the port's edge, and the budgets count from there; and margins, for the
# sign-off constraints' clock uncertainty.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
foreach name {core_arrival reg_arrival margins} {
    if {![info exists $name]} {
        set $name 0
    }
}
if {$margins} {
    set_clock_uncertainty -setup 30 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DRIVERS AND LOADS
# The timing models have no input-transition tables, so every input is driven
# at the one transition that the models were written at.
set_input_transition $input_transition [all_inputs]
set_load 3 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# INGEST
set ingest_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay -clock clk_core -max [expr {400 + $core_arrival}] $ingest_inputs
set_input_delay -clock clk_core -min [expr {0 + $core_arrival}] $ingest_inputs
set_output_delay -clock clk_core -max [expr {400 - $core_arrival}] [get_ports s_axis_tready]
set_output_delay -clock clk_core -min [expr {0 - $core_arrival}] [get_ports s_axis_tready]

# LABEL OUTPUT
set label_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay -clock clk_core -max [expr {500 - $core_arrival}] $label_outputs
set_output_delay -clock clk_core -min [expr {0 - $core_arrival}] $label_outputs
set_input_delay -clock clk_core -max [expr {500 + $core_arrival}] [get_ports m_axis_tready]
set_input_delay -clock clk_core -min [expr {0 + $core_arrival}] [get_ports m_axis_tready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -clock clk_reg -max [expr {4500 + $reg_arrival}] $register_inputs
set_input_delay -clock clk_reg -min [expr {0 + $reg_arrival}] $register_inputs
set_output_delay -clock clk_reg -max [expr {4500 - $reg_arrival}] $register_outputs
set_output_delay -clock clk_reg -min [expr {0 - $reg_arrival}] $register_outputs

# SCAN
# In functional mode the chains still load from scan_in through the scan
# flops' data pins, so those paths are timed as the sign-off constraints time
# them.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max [expr {400 + $core_arrival}] $core_scan_inputs
set_input_delay -clock clk_core -min [expr {0 + $core_arrival}] $core_scan_inputs
set_output_delay -clock clk_core -max [expr {400 - $core_arrival}] $core_scan_outputs
set_output_delay -clock clk_core -min [expr {0 - $core_arrival}] $core_scan_outputs
set_input_delay -clock clk_reg -max [expr {4500 + $reg_arrival}] [get_ports {scan_in[7]}]
set_input_delay -clock clk_reg -min [expr {0 + $reg_arrival}] [get_ports {scan_in[7]}]
set_output_delay -clock clk_reg -max [expr {4500 - $reg_arrival}] [get_ports {scan_out[7]}]
set_output_delay -clock clk_reg -min [expr {0 - $reg_arrival}] [get_ports {scan_out[7]}]

# DERATES
# The same derates as the sign-off constraints, for the variation margin of
# each port. The models carry none.
if {$derated} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39 */fakeregfile_64x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}
