# EXTRACTED HOLD
# Detailed routing and extraction move most hold slacks by well under a
# picosecond, but take up to 7 ps at the fast corner from paths that start at
# the ports. Only the ends that the extracted layout puts under the routed hold
# target get more buffers, and only those buffers are placed and routed.
extract_parasitics -ext_model_file $extraction_rules -for_timing

proc short_hold_ends {target} {
  set ends {}
  foreach scene [list $::slow_scene $::fast_scene] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
        -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [list $scene [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  return $ends
}

set block [ord::get_db_block]
set short_ends [short_hold_ends $routed_hold_target]
set report [open $reports_dir/8_route_hold.rpt w]
puts $report "ends under $routed_hold_target ps of hold slack on the extracted routed layout"
foreach end $short_ends {
  puts $report [format "%-3s %8.2f  %s -> %s" [lindex $end 0] [lindex $end 3] [lindex $end 1] [lindex $end 2]]
}
puts "routing: [llength $short_ends] ends under $routed_hold_target ps of hold slack after extraction"

if {[llength $short_ends] > 0} {
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }

  # REPAIR
  # Ends that meet the target keep what they have, so only the short ends
  # take buffers, and none that would break setup.
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_target -hold_missed_only -setup_margin $repair_setup_margin

  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend new_insts $inst
    }
  }

  # Only the new buffers are legalized, and every net that they touch is
  # routed again.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supply_pins

  set rerouted 0
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "routing: [llength $new_insts] hold cells added after extraction, $rerouted routed nets cut"

  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set antenna_violations [check_antennas -report_file $reports_dir/8_route_antennas.rpt]
  set drc_markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "routing: $drc_markers router markers, $antenna_violations antenna violations after the hold repair"
  if {$drc_markers > 0 || $antenna_violations > 0} {
    write_db $results_dir/8_route_failed.odb
    error "routing: the hold repair left $drc_markers router markers and $antenna_violations antenna violations"
  }

  # RESULT
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  set still_short [short_hold_ends $routed_hold_target]
  puts $report ""
  puts $report "[llength $new_insts] cells added; ends still under $routed_hold_target ps"
  foreach end $still_short {
    puts $report [format "%-3s %8.2f  %s -> %s" [lindex $end 0] [lindex $end 3] [lindex $end 1] [lindex $end 2]]
  }
  foreach scene [list $slow_scene $fast_scene] {
    set line [format "%s after the routed hold repair: setup WNS %.1f, hold WNS %.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    puts $line
    puts $report $line
  }
}
close $report
