source [file join [file dirname [info script]] common.tcl]

# FAST CORNER
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set slow [get_property $library filename]
  set fast [string map $fast_library_map $slow]
  lappend slow_libraries $slow
  lappend fast_libraries $fast
  if {$fast ne $slow} {
    read_liberty $fast
  }
}
define_scene $slow_scene -liberty $slow_libraries
define_scene $fast_scene -liberty $fast_libraries

# The fast RVT library has XOR and XNOR arcs that the slow one lacks. The
# timer notes each one when it first times the design, which would fail the
# constraint check below.
suppress_message STA 1122

read_db $results_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -verbose -congestion_report_file $reports_dir/7_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# CASE-ANALYSIS PORTS
# The repair leaves the nets behind a port under case analysis as they are,
# since they never switch in the mode, while sign-off judges their slew as
# drawn. The listed ports are freed for one more repair.
if {[llength $repair_case_ports] > 0} {
  unset_case_analysis [get_ports $repair_case_ports]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  read_constraints
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The platform has no antenna rules, so this only guards against a change of
# technology LEF. Bridges need no diode cell, which the platform lacks.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

global_connect
check_supply_pins

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
set report_file $reports_dir/7_grt_timing.rpt
report_design_area > $report_file
report_clock_latency -scenes $slow_scene -digits 1 >> $report_file
report_clock_latency -scenes $fast_scene -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set report [open $report_file a]
foreach scene [list $slow_scene $fast_scene] {
  set line [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $scene [worst_slack -max -scene $scene] \
    [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  puts $line
  puts $report $line
}
close $report

save_stage 7_grt

# Detailed routing starts only from a global route whose setup slack at the
# slow corner is near closure, since the router cannot make up a large miss.
set setup_slack [worst_slack -max -scene $slow_scene]
if {$setup_slack < $route_setup_limit} {
  error "routing: setup slack $setup_slack at global route is below $route_setup_limit, detailed routing not started"
}

# DETAILED ROUTE
set drc_report $reports_dir/8_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

set antenna_violations [check_antennas -report_file $reports_dir/8_route_antennas.rpt]
set drc_markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "routing: $drc_markers router markers, $antenna_violations antenna violations"

if {$drc_markers > 0 || $antenna_violations > 0} {
  write_db $results_dir/8_route_failed.odb
  error "routing: the routed design has $drc_markers router markers and $antenna_violations antenna violations"
}

# ROUTED HOLD REPAIR
# A grade may repair hold once more where the extracted routed layout shows
# that detailed routing took it.
if {[info exists routed_hold_script]} {
  source $routed_hold_script
}

save_stage 8_route
