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

read_db $results_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# LAYOUT CHECKS
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
if {$taps == 0} {
  error "finish: the layout has no tap cells"
}

set drc_report $reports_dir/9_final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antenna_violations [check_antennas -report_file $reports_dir/9_final_antennas.rpt]
puts "finish: $taps tap cells, $drc_markers router markers, $antenna_violations antenna violations"
if {$drc_markers > 0 || $antenna_violations > 0} {
  error "finish: the filled layout has $drc_markers router markers and $antenna_violations antenna violations"
}

# OUTPUTS
# They are written ahead of extraction, which drops the router's patches.
save_stage 9_final
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_sdc $results_dir/final.sdc

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# REPORTS
set report_file $reports_dir/9_final_timing.rpt
report_design_area > $report_file
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set report [open $report_file a]
foreach scene [list $slow_scene $fast_scene] {
  set line [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $scene [worst_slack -max -scene $scene] \
    [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  puts $line
  puts $report $line
}
close $report

# THRESHOLD MIX
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || 1 in [lmap pattern $physical_cell_patterns {string match $pattern $name}]} {
    continue
  }
  incr cells
  if {[string match $slvt_cell_pattern $name]} {
    incr slvt_cells
  }
}
set slvt_percent [expr {100.0 * $slvt_cells / $cells}]
set report [open $report_file a]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells $slvt_percent]
close $report
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt_cells $slvt_percent]

# CLOCK TREE
# Latency is reported with the derates (early against late, as timing sees it)
# and without them (the spread of the tree itself).
set report_file $reports_dir/9_final_clock.rpt
report_clock_latency -scenes $slow_scene -digits 1 > $report_file
report_clock_latency -scenes $fast_scene -digits 1 >> $report_file
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -scenes $slow_scene -digits 1 >> $report_file
report_clock_latency -scenes $fast_scene -digits 1 >> $report_file

if {$slvt_percent > 100 * $slvt_share_limit} {
  error "finish: SLVT cells are over [expr {100 * $slvt_share_limit}]% of all"
}
