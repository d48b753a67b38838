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
occ_1200,bench_lanes,4
occ_1200,bench_tile_cycles,1040
occ_1200,cell_area_um2,8462.58
occ_1200,core_area_um2,33450.2
occ_1200,die_area_um2,35149.6
occ_1200,excepted_endpoints,1030
occ_1200,exceptions,12
occ_1200,hold_slack_ns,0.013768
occ_1200,max_delays_ns,0.8
occ_1200,period_ns,0.833
occ_1200,power_mw,108.216
occ_1200,setup_slack_ns,0.069332
occ_1200,synth_cells,49450
occ_1200,tile_cycles_at_4_lanes,1040
occ_1200,timed_endpoints,49079
occ_1200,wire_length_um,355068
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
occ_eco_1200,bench_lanes,4
occ_eco_1200,bench_tile_cycles,1040
occ_eco_1200,cell_area_um2,8512.52
occ_eco_1200,core_area_um2,33450.2
occ_eco_1200,die_area_um2,35149.6
occ_eco_1200,eco_cells,421
occ_eco_1200,excepted_endpoints,1038
occ_eco_1200,exceptions,12
occ_eco_1200,hold_slack_ns,0.013644
occ_eco_1200,max_delays_ns,0.8
occ_eco_1200,period_ns,0.833
occ_eco_1200,power_mw,108.372
occ_eco_1200,setup_slack_ns,0.068184
occ_eco_1200,synth_cells,50398
occ_eco_1200,tile_cycles_at_4_lanes,1040
occ_eco_1200,timed_endpoints,49317
occ_eco_1200,wire_length_um,360150
