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

read_db $results_dir/5_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that its load and
# its path inside do not depend on the logic behind it.
buffer_ports -inputs -outputs
detailed_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]

# TRUNK
# The clock gates of the lanes, the ingest and the output drive nine tenths of
# the clk_core registers, and they stand at the foot of the lane rows. The trunk
# is one strong buffer at their centroid, where the tree branches out. The tree
# builder drives it from its own buffer at the corner pin. Gates that drive
# only macro clock pins stand at their macros and are left out of the centroid.
proc drives_only_macros {inst} {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set gate_x 0.0
set gate_y 0.0
set gates 0
set macro_gates 0
set group_gates 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $core_net} {
    if {[drives_only_macros $inst]} {
      incr macro_gates
      continue
    }
    if {1 in [lmap pattern $group_gate_patterns {string match $pattern [$inst getName]}]} {
      incr group_gates
      continue
    }
    lassign [$inst getLocation] x y
    set gate_x [expr {$gate_x + double($x) / $dbu}]
    set gate_y [expr {$gate_y + double($y) / $dbu}]
    incr gates
  }
}
if {$gates == 0} {
  error "clock: no clock gate on clk_core"
}
set trunk_location [list [expr {$gate_x / $gates}] [expr {$gate_y / $gates}]]
set trunk [insert_buffer -buffer_cell $clock_trunk_cell -net [get_nets [$core_net getName]] \
  -location $trunk_location -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch $trunk
puts "clock: trunk [get_full_name $trunk] at $trunk_location, branch point of $gates clock gates"
if {$macro_gates > 0} {
  puts "clock: $macro_gates clock gates of macros left out of the trunk's centroid"
}
if {$group_gates > 0} {
  puts "clock: $group_gates clock gates of register groups left out of the trunk's centroid"
}

# MACRO CLOCK GATES
# A gate in front of a macro clock pin is a leaf of the tree. The builder
# would otherwise give its one-pin net a buffer of its own, 40 ps late, and
# delay every register to match. As a leaf it is balanced with its own delay
# and its short net to the pin counted.
set leaf_gates {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [drives_only_macros $inst]} {
    lappend leaf_gates [$inst getName]
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {[llength $leaf_gates] > 0} {
  set_cts_config -leaf_gates $leaf_gates -skip_nets $leaf_nets
}

# TREE
# The SRAM clock pins stay on clk_core while the tree is built. The builder
# gives each SRAM a leaf buffer of its own, fed from the register tree and
# clocked within the register spread. Taking the pins off and hanging them on
# the finished tree came out worse: the 2048x39 was clocked 46 ps after the
# latest register, and hold repair took 40% more buffers.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -max_skew $clock_max_skew

detailed_placement
estimate_parasitics -placement

# TREE REPORTS
set report_file $reports_dir/6_cts_tree.rpt
report_clock_latency -scenes $slow_scene -digits 1 > $report_file
report_clock_latency -scenes $fast_scene -digits 1 >> $report_file

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
set report_file $reports_dir/6_cts_timing.rpt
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
if {$slvt_percent > 100 * $slvt_share_limit} {
  error "timing: SLVT cells are over [expr {100 * $slvt_share_limit}]% of all"
}

save_stage 6_cts
