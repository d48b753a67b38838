source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 4_1_global_place
