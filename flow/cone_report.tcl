source [file join [file dirname [info script]] common.tcl]

# The worst setup slack at the slow corner of each logic cone that the 1.2 GHz
# grade had to close, from a placed or a finished database. CONE_STAGE names
# the database (5_place or 9_final) and CONE_REPORT the file to write.
set stage $::env(CONE_STAGE)
read_db $results_dir/$stage.odb
if {$stage eq "9_final"} {
  read_spef $results_dir/final.spef
}
if {$stage ne "5_place"} {
  set ::clock_tree_built 1
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "5_place"} {
  estimate_parasitics -placement
}

# CONES
# Each cone is named by the registers that end it, and the ECO's decode by the
# old-label delay line that starts it.
set cones {
  {ingest_argmin       -to   {ingest.stage1_label*}}
  {vector_distance     -to   {ingest.*_edge.*}}
  {bank_read           -to   {cost_banks.read_data*}}
  {lane_cost           -to   {lanes*.relax_lane.cost_stages.*}}
  {argmin_trees        -to   {lanes*.relax_lane.argmin_stages.*}}
  {recurrence          -to   {lanes*.relax_lane.row_labels?62?*}}
  {eco_old_label       -from {lanes*.relax_lane.tie_labels*}}
}

set report [open $::env(CONE_REPORT) w]
puts $report [format "%-16s %6s %9s  %s" cone cells slack_ps worst_endpoint]
foreach cone $cones {
  lassign $cone name direction pattern
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts $report [format "%-16s %6d %9s  %s" $name 0 - "no such registers"]
    continue
  }
  set paths [find_timing_paths $direction $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "cones: no timed path for $name"
  }
  set path [lindex $paths 0]
  puts $report [format "%-16s %6d %9.1f  %s" $name [llength $cells] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
