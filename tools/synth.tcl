lassign $argv out_dir lanes threads sdc_file
set sources [lrange $argv 4 end]
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# RVT is read first because the first library sets the units (ps, fF). The SRAM views are in ns, so they come last.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The LEF views give the layout estimate its wires and cell sizes.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Flops are limited to the rising-edge DFFHQN family, because layout swaps every flop for its SDFH scan twin.
# DFFHQx4 has no such twin.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# The weakest sizes are barred as in the platform, since their pins are hard to reach.
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# LAYOUT ESTIMATE
# Port delays count from the mean clock arrival at the registers, so no tree depth is added at the ports.
# Raising the price of leakage keeps SLVT to the critical paths (at most 28% of cells).
set_layout_estimate -figures {latency 0 leak_price 0.6}

# DESIGN
read_rtl -top occ -parameter LANES=$lanes {*}$sources

# Registers keep their names and are neither merged nor dropped, so that the equivalence and sign-off
# checks pair them one to one with the RTL. Same polarity stops a flop from storing the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The compare-select nodes stay modules with the ports of the text, so that carry_in remains a real input,
# built once for every place. The tie-break ECO then only has to drive it.
set_keep_hierarchy -ports occ_compare_select

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $project/$sdc_file
set_thread_count $threads

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
write_register_record -flat $out_dir/registers.tsv

# VT MIX
set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0]
foreach cell [get_cells *] {
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts macro }
    }
}
set total [llength [get_cells *]]
set report [open $out_dir/vt.txt w]
dict for {flavor count} $counts {
    puts $report [format "%-6s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

# The standby leakage budget allows at most 28% SLVT cells, and layout only adds to them.
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > 28.0} {
    error "SLVT cells are [format %.1f $slvt_share]% of the netlist, over the 28% cap"
}

# NETLIST
write_netlist $out_dir/occ.v
