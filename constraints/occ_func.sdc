# CLOCKS
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# MODE
# Functional operation keeps the reset synchronizers in the path and lets the logic drive every clock gate.
set_case_analysis 0 [get_ports scan_mode]

# Layout sets SCAN_ENABLE_FREE=1 so that the shift paths between scan flops get hold repair too.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    # Functional operation holds every scan flop on its data input.
    set_case_analysis 0 [get_ports scan_en]
}

# LOADS
set_load 3 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source [file join [file dirname [info script]] occ_common.sdc]
