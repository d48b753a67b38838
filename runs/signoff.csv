name,figure,value
occ,bench_lanes,4
occ,bench_tile_cycles,1040
occ,cell_area_um2,8236.2
occ,core_area_um2,33450.2
occ,die_area_um2,35149.6
occ,excepted_endpoints,1022
occ,exceptions,12
occ,hold_slack_ns,0.003931
occ,max_delays_ns,1
occ,period_ns,1
occ,power_mw,89.8778
occ,setup_slack_ns,0.109597
occ,synth_cells,48709
occ,tile_cycles_at_4_lanes,1040
occ,timed_endpoints,49075
occ,wire_length_um,351131
occ_eco,bench_lanes,4
occ_eco,bench_tile_cycles,1040
occ_eco,cell_area_um2,8273.23
occ_eco,core_area_um2,33450.2
occ_eco,die_area_um2,35149.6
occ_eco,eco_cells,276
occ_eco,excepted_endpoints,1030
occ_eco,exceptions,12
occ_eco,hold_slack_ns,0.003986
occ_eco,max_delays_ns,1
occ_eco,period_ns,1
occ_eco,power_mw,90.0113
occ_eco,setup_slack_ns,0.100425
occ_eco,synth_cells,50579
occ_eco,tile_cycles_at_4_lanes,1040
occ_eco,timed_endpoints,49313
occ_eco,wire_length_um,357611
