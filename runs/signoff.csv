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
