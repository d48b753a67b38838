name,figure,value
occ,bench_lanes,4
occ,bench_tile_cycles,1040
occ,cell_area_um2,8479.87
occ,core_area_um2,33450.2
occ,die_area_um2,35149.6
occ,excepted_endpoints,1022
occ,exceptions,11
occ,hold_slack_ns,0.015256
occ,max_delays_ns,1
occ,period_ns,1
occ,power_mw,90.4392
occ,setup_slack_ns,0.123874
occ,synth_cells,48709
occ,tile_cycles_at_4_lanes,1040
occ,timed_endpoints,61010
occ,wire_length_um,354191
occ_1200,bench_lanes,4
occ_1200,bench_tile_cycles,1040
occ_1200,cell_area_um2,8596.4
occ_1200,core_area_um2,33450.2
occ_1200,die_area_um2,35149.6
occ_1200,excepted_endpoints,1030
occ_1200,exceptions,11
occ_1200,hold_slack_ns,0.01373
occ_1200,max_delays_ns,0.8
occ_1200,period_ns,0.833
occ_1200,power_mw,108.468
occ_1200,setup_slack_ns,0.011649
occ_1200,synth_cells,49450
occ_1200,tile_cycles_at_4_lanes,1040
occ_1200,timed_endpoints,61023
occ_1200,wire_length_um,356171
occ_eco,bench_lanes,4
occ_eco,bench_tile_cycles,1040
occ_eco,cell_area_um2,8516.91
occ_eco,core_area_um2,33450.2
occ_eco,die_area_um2,35149.6
occ_eco,eco_cells,276
occ_eco,excepted_endpoints,1030
occ_eco,exceptions,11
occ_eco,hold_slack_ns,0.011829
occ_eco,max_delays_ns,1
occ_eco,period_ns,1
occ_eco,power_mw,90.5693
occ_eco,setup_slack_ns,0.102553
occ_eco,synth_cells,50579
occ_eco,tile_cycles_at_4_lanes,1040
occ_eco,timed_endpoints,61307
occ_eco,wire_length_um,360548
occ_eco_1200,bench_lanes,4
occ_eco_1200,bench_tile_cycles,1040
occ_eco_1200,cell_area_um2,8646.92
occ_eco_1200,core_area_um2,33450.2
occ_eco_1200,die_area_um2,35149.6
occ_eco_1200,eco_cells,429
occ_eco_1200,excepted_endpoints,1038
occ_eco_1200,exceptions,11
occ_eco_1200,hold_slack_ns,0.014831
occ_eco_1200,max_delays_ns,0.8
occ_eco_1200,period_ns,0.833
occ_eco_1200,power_mw,108.627
occ_eco_1200,setup_slack_ns,0.010686
occ_eco_1200,synth_cells,50398
occ_eco_1200,tile_cycles_at_4_lanes,1040
occ_eco_1200,timed_endpoints,61320
occ_eco_1200,wire_length_um,361354
occ_eco_metal,bench_lanes,4
occ_eco_metal,bench_tile_cycles,1040
occ_eco_metal,cell_area_um2,8516.91
occ_eco_metal,core_area_um2,33450.2
occ_eco_metal,die_area_um2,35149.6
occ_eco_metal,excepted_endpoints,1034
occ_eco_metal,exceptions,11
occ_eco_metal,hold_slack_ns,0.011825
occ_eco_metal,max_delays_ns,1
occ_eco_metal,period_ns,1
occ_eco_metal,power_mw,90.5699
occ_eco_metal,setup_slack_ns,0.102543
occ_eco_metal,synth_cells,50661
occ_eco_metal,tile_cycles_at_4_lanes,1040
occ_eco_metal,timed_endpoints,61309
occ_eco_metal,wire_length_um,360879
occ_eco_metal_1200,bench_lanes,4
occ_eco_metal_1200,bench_tile_cycles,1040
occ_eco_metal_1200,cell_area_um2,8646.92
occ_eco_metal_1200,core_area_um2,33450.2
occ_eco_metal_1200,die_area_um2,35149.6
occ_eco_metal_1200,excepted_endpoints,1042
occ_eco_metal_1200,exceptions,11
occ_eco_metal_1200,hold_slack_ns,0.014831
occ_eco_metal_1200,max_delays_ns,0.8
occ_eco_metal_1200,period_ns,0.833
occ_eco_metal_1200,power_mw,108.628
occ_eco_metal_1200,setup_slack_ns,0.010326
occ_eco_metal_1200,synth_cells,50648
occ_eco_metal_1200,tile_cycles_at_4_lanes,1040
occ_eco_metal_1200,timed_endpoints,61322
occ_eco_metal_1200,wire_length_um,361806
occ_l2,bench_lanes,2
occ_l2,bench_tile_cycles,2062
occ_l2,cell_area_um2,5187.17
occ_l2,core_area_um2,27586.7
occ_l2,die_area_um2,29132.2
occ_l2,excepted_endpoints,1034
occ_l2,exceptions,11
occ_l2,hold_slack_ns,0.011793
occ_l2,max_delays_ns,1
occ_l2,period_ns,1
occ_l2,power_mw,78.6848
occ_l2,setup_slack_ns,0.093527
occ_l2,synth_cells,30277
occ_l2,tile_cycles_at_4_lanes,1031
occ_l2,timed_endpoints,38332
occ_l2,wire_length_um,251949
occ_lp,bench_lanes,4
occ_lp,bench_tile_cycles,1040
occ_lp,cell_area_um2,8591.1
occ_lp,core_area_um2,33450.2
occ_lp,die_area_um2,35149.6
occ_lp,excepted_endpoints,1034
occ_lp,exceptions,11
occ_lp,hold_slack_ns,0.010652
occ_lp,max_delays_ns,1
occ_lp,period_ns,1
occ_lp,power_mw,71.2084
occ_lp,setup_slack_ns,0.063709
occ_lp,synth_cells,50655
occ_lp,tile_cycles_at_4_lanes,1040
occ_lp,timed_endpoints,61359
occ_lp,wire_length_um,372263
occ_metal,bench_lanes,4
occ_metal,bench_tile_cycles,1040
occ_metal,cell_area_um2,8479.87
occ_metal,core_area_um2,33450.2
occ_metal,die_area_um2,35149.6
occ_metal,excepted_endpoints,1030
occ_metal,exceptions,11
occ_metal,hold_slack_ns,0.015256
occ_metal,max_delays_ns,1
occ_metal,period_ns,1
occ_metal,power_mw,90.4408
occ_metal,setup_slack_ns,0.123731
occ_metal,synth_cells,48800
occ_metal,tile_cycles_at_4_lanes,1040
occ_metal,timed_endpoints,61014
occ_metal,wire_length_um,354897
occ_metal_1200,bench_lanes,4
occ_metal_1200,bench_tile_cycles,1040
occ_metal_1200,cell_area_um2,8596.4
occ_metal_1200,core_area_um2,33450.2
occ_metal_1200,die_area_um2,35149.6
occ_metal_1200,excepted_endpoints,1038
occ_metal_1200,exceptions,11
occ_metal_1200,hold_slack_ns,0.013741
occ_metal_1200,max_delays_ns,0.8
occ_metal_1200,period_ns,0.833
occ_metal_1200,power_mw,108.47
occ_metal_1200,setup_slack_ns,0.010925
occ_metal_1200,synth_cells,49335
occ_metal_1200,tile_cycles_at_4_lanes,1040
occ_metal_1200,timed_endpoints,61027
occ_metal_1200,wire_length_um,356862
