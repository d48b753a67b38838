source [file join [file dirname [info script]] common.tcl]

set database $results_dir/9_final.odb
set database_sum [lindex [exec sha256sum $database] 0]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLUSTERS
set clusters [dict create]
set kinds [dict create]
set spare_flops {}
set logic_points {}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match "${spare_prefix}*" $name]} {
    regexp "^(${spare_prefix}c\[0-9\]+)_" $name -> cluster
    dict lappend clusters $cluster $inst
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
    dict incr kinds $kind
    if {[string match SDF* $master_name]} {
      lappend spare_flops $inst
    }
    continue
  }
  if {1 in [lmap pattern $physical_cell_patterns {string match $pattern $master_name}]} {
    continue
  }
  lappend logic_points [center $inst]
  if {[string match SDF* $master_name]} {
    dict lappend unit_registers [lindex [split $name .] 0] [center $inst]
  }
}

set cluster_points [dict create]
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set cluster_points $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc nearest_cluster {point} {
  lassign $point x y
  set best -1
  dict for {cluster here} $::cluster_points {
    lassign $here cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set report [open $reports_dir/spares.rpt w]
set spare_cells 0
dict for {cluster members} $clusters {
  incr spare_cells [llength $members]
}
set all_cells [expr {[llength $logic_points] + $spare_cells}]
puts $report [format "spares: %d clusters, %d cells (%.2f%% of %d logic cells), %d flops" [dict size $clusters] \
  $spare_cells [expr {100.0 * $spare_cells / $all_cells}] $all_cells [llength $spare_flops]]
puts $report ""
puts $report [format "%-12s %9s %9s %6s" cluster x_um y_um cells]
dict for {cluster members} $clusters {
  lassign [dict get $cluster_points $cluster] x y
  puts $report [format "%-12s %9.2f %9.2f %6d" $cluster [microns $x] [microns $y] [llength $members]]
}
puts $report ""
puts $report "kind         cells"
dict for {kind count} [lsort -stride 2 $kinds] {
  puts $report [format "%-12s %5d" $kind $count]
}

# DISTANCES
puts $report ""
puts $report [format "%-16s %9s %18s" unit registers farthest_um]
dict for {unit points} [lsort -stride 2 $unit_registers] {
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, [nearest_cluster $point])}]
  }
  puts $report [format "%-16s %9d %18.1f" $unit [llength $points] [microns $farthest]]
}
set farthest 0
set beyond 0
foreach point $logic_points {
  set distance [nearest_cluster $point]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 40.0 * $dbu} {
    incr beyond
  }
}
puts $report [format "every cell: farthest %.1f um from a cluster, %d cells beyond 40 um" [microns $farthest] $beyond]

# CLOCK BRANCHES AND CHAINS
# The branch is the clock gate above the flop's leaf, or the ungated tree's port.
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A chain is followed from its scan_in port to the next SI pin, breadth first
# through buffers and inverters, since hold buffers sit between some stages.
proc next_scan_input {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set chain_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set iterm [next_scan_input $net]] ne ""} {
    set inst [$iterm getInst]
    if {[dict exists $chain_of [$inst getName]]} {
      error "spares: scan chain $chain meets [$inst getName] twice"
    }
    dict set chain_of [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
  }
}

puts $report ""
puts $report [format "%-22s %-20s %-34s %-30s %5s" flop cell branch leaf chain]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_driver [driver $leaf]
  set leaf_name [expr {$leaf_driver eq "" ? [$leaf getName] : [[$leaf_driver getInst] getName]}]
  set chain [expr {[dict exists $chain_of [$flop getName]] ? [dict get $chain_of [$flop getName]] : "none"}]
  puts $report [format "%-22s %-20s %-34s %-30s %5s" [$flop getName] [[$flop getMaster] getName] \
    [clock_branch $leaf] $leaf_name $chain]
  if {$chain eq "none"} {
    error "spares: [$flop getName] is in no scan chain"
  }
  set branch [$block findInst [clock_branch $leaf]]
  if {$branch ne "NULL" && 1 in [lmap pattern $group_gate_patterns {string match $pattern [$branch getName]}]} {
    error "spares: [$flop getName] is clocked by [$branch getName], the gate of a register group"
  }
  if {$branch ne "NULL"} {
    foreach iterm [[[$branch findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "spares: [$flop getName] is clocked by [$branch getName], the gate of a macro clock pin"
      }
    }
  }
}

# DATABASE READ
# The hand-off holds its views to the database that this report read.
if {[lindex [exec sha256sum $database] 0] ne $database_sum} {
  error "spares: $database changed while the report ran"
}
puts $report ""
puts $report "read database $database sha256 $database_sum"
close $report
