# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# MODE
# Scan mode holds every clock gate open. scan_en stays free, so that both the shift paths and the
# capture paths are timed at the shift clock, and scan_en itself is timed below.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive in scan mode, since scan mode hands the raw ports to every flop.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# LOADS
set_load 5 [all_outputs]

source [file join [file dirname [info script]] occ_common.sdc]

# SCAN ENABLE
# The tester drives scan_en like the scan inputs, so it takes their budget on clk_core. Its setup and
# hold are timed at every scan-enable pin, on both clocks' flops.
set_input_delay {*}$core_edge -max 400 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
