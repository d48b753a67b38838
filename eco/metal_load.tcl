source [file join [file dirname [info script]] .. flow common.tcl]

read_def $results_dir/8_route.def
global_connect
check_supply_pins
save_stage 8_route
