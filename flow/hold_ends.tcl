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
suppress_message STA 1122

# The global-route stage is timed on its estimate, the finished layout on its
# extraction, each as its own stage timed it.
set stage $::env(HOLD_STAGE)
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "9_final"} {
  read_spef $results_dir/final.spef
} else {
  estimate_parasitics -global_routing
}

# SHORT ENDS
set report [open $::env(HOLD_REPORT) w]
puts $report "scene\tendpoint\tstartpoint\tslack"
foreach scene [list $slow_scene $fast_scene] {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(HOLD_LIMIT) \
      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $report [format "%s\t%s\t%s\t%.2f" $scene [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
}
close $report
