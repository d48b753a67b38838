name,figure,value
occ,bench_lanes,4
occ,bench_tile_cycles,1040
occ,cell_area_um2,8243.24
occ,core_area_um2,33452.5
occ,die_area_um2,35147.3
occ,excepted_endpoints,1022
occ,exceptions,12
occ,hold_slack_ns,0.009255
occ,max_delays_ns,1
occ,period_ns,1
occ,power_mw,89.8601
occ,setup_slack_ns,0.075729
occ,synth_cells,48709
occ,tile_cycles_at_4_lanes,1040
occ,timed_endpoints,49075
occ,wire_length_um,360513
occ_eco,bench_lanes,4
occ_eco,bench_tile_cycles,1040
occ_eco,cell_area_um2,8280.27
occ_eco,core_area_um2,33452.5
occ_eco,die_area_um2,35147.3
occ_eco,eco_cells,276
occ_eco,excepted_endpoints,1030
occ_eco,exceptions,12
occ_eco,hold_slack_ns,0.009526
occ_eco,max_delays_ns,1
occ_eco,period_ns,1
occ_eco,power_mw,89.9735
occ_eco,setup_slack_ns,0.073197
occ_eco,synth_cells,50579
occ_eco,tile_cycles_at_4_lanes,1040
occ_eco,timed_endpoints,49313
occ_eco,wire_length_um,364072
