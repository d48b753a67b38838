# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# MODE
# Shifting selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while shifting, since scan mode hands the raw ports to every flop.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# LOADS
set_load 5 [all_outputs]

source [file join [file dirname [info script]] occ_common.sdc]
