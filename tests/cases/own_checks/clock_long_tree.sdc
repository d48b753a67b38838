create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
