source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/4_1_global_place.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# A unit is the first level of the instance hierarchy. Its registers and its
# clock branch are found by query: a unit is clocked behind the clock gate of
# its own that drives most of its registers, and a unit whose gates drive no
# register (the gates in front of SRAM clock pins) by the ungated tree of the
# core clock. The gates of register groups that load only now and then are
# passed over.
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set registers [dict create]
set register_clock_points {}
set logic_points {}
set unit_gate [dict create]
set unit_gate_registers [dict create]
set register_clock_net [[$block findBTerm $scan_register_clock] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set unit [unit_of $name]
  if {[string match $clock_gate_pattern [$master getName]]
      && 1 ni [lmap pattern $group_gate_patterns {string match $pattern $name}]} {
    set gated_registers 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$load_master isBlock] && [$load_master isSequential]} {
        incr gated_registers
      }
    }
    if {$gated_registers > 0 && (![dict exists $unit_gate_registers $unit]
        || $gated_registers > [dict get $unit_gate_registers $unit])} {
      dict set unit_gate $unit $inst
      dict set unit_gate_registers $unit $gated_registers
    }
  }
  if {[string match SDF* [$master getName]]} {
    dict lappend registers $unit [center $inst]
    if {[[$inst findITerm CLK] getNet] eq $register_clock_net} {
      lappend register_clock_points [center $inst]
    }
  }
  lappend logic_points [center $inst]
}

set core_clock_net [[$block findBTerm $scan_core_clock] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc unit_clock {unit} {
  if {[dict exists $::unit_gate $unit]} {
    return [[[dict get $::unit_gate $unit] findITerm GCLK] getNet]
  }
  return $::core_clock_net
}

# CLUSTER SITES
# Sites are chosen greedily: each new site is the point that brings the most
# uncovered points within the radius. The register block, the ingest, the
# sequencer and the output get the tight radius over their registers, each lane
# a wider one over its own, and the whole core the widest over every cell. A
# lane counts only its own sites, so that every lane channel has clusters on
# its own clock branch.
proc nearest_distance {point sites} {
  lassign $point x y
  set best -1
  foreach site $sites {
    lassign [dict get $site point] sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc uncovered {points sites radius} {
  set result {}
  foreach point $points {
    set distance [nearest_distance $point $sites]
    if {$distance < 0 || $distance > $radius} {
      lappend result $point
    }
  }
  return $result
}

proc cover {points radius unit kind {own_only 0}} {
  set radius_dbu [expr {$radius * $::dbu}]
  set counted {}
  foreach site $::sites {
    if {!$own_only || [dict get $site unit] eq $unit} {
      lappend counted $site
    }
  }
  set open [uncovered $points $counted $radius_dbu]
  set step [expr {max(1, [llength $open] / 400)}]
  while {[llength $open] > 0} {
    set best_point ""
    set best_count 0
    for {set index 0} {$index < [llength $open]} {incr index $step} {
      lassign [lindex $open $index] cx cy
      set count 0
      foreach point $open {
        lassign $point x y
        if {hypot($x - $cx, $y - $cy) <= $radius_dbu} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best_point [list $cx $cy]
      }
    }
    lappend ::sites [dict create point $best_point unit $unit kind $kind]
    set open [uncovered $open [list [lindex $::sites end]] $radius_dbu]
    set step [expr {max(1, [llength $open] / 400)}]
  }
}

set sites {}
foreach unit $spare_control_units {
  cover [dict get $registers $unit] $spare_control_radius $unit control
}
foreach unit [lsort [dict keys $registers]] {
  if {[string match $spare_lane_pattern $unit]} {
    cover [dict get $registers $unit] $spare_lane_radius $unit lane 1
  }
}
cover $logic_points $spare_core_radius "" core

# The register port's own clock gets its spare flops at the control site of
# the register block nearest the middle of the port's registers.
set sum_x 0.0
set sum_y 0.0
foreach point $register_clock_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set port_middle [list [expr {$sum_x / [llength $register_clock_points]}] [expr {$sum_y / [llength $register_clock_points]}]]
set port_site -1
set best -1
set index 0
foreach site $sites {
  if {[dict get $site unit] eq $spare_register_clock_unit} {
    set distance [nearest_distance $port_middle [list $site]]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set port_site $index
    }
  }
  incr index
}
if {$port_site < 0} {
  error "spares: no site in $spare_register_clock_unit for the register clock"
}

# CLUSTER CONTENTS
# Each site is given to the unit of its nearest register, whose clock branch
# takes the spare flop. Control sites of the register block and the ingest get
# the larger mix.
proc nearest_unit {point} {
  lassign $point x y
  set best_unit ""
  set best -1
  dict for {unit points} $::registers {
    foreach register $points {
      lassign $register rx ry
      set distance [expr {hypot($x - $rx, $y - $ry)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set best_unit $unit
      }
    }
  }
  return $best_unit
}

proc spare_master {cell} {
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  return $master
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set spare_count 0
set flop_count 0
set cluster_index 0
set report [open $reports_dir/spare_sites.rpt w]
puts $report [format "%-12s %-8s %-16s %9s %9s %6s" cluster kind unit x_um y_um cells]
foreach site $sites {
  lassign [dict get $site point] x y
  set unit [dict get $site unit]
  if {$unit eq ""} {
    set unit [nearest_unit [list $x $y]]
  }
  set kind [dict get $site kind]
  set mix $spare_mix
  if {$kind eq "control" && $unit in $spare_large_units} {
    set mix $spare_control_mix
  }
  set cluster ${spare_prefix}c${cluster_index}
  incr cluster_index

  # Gates
  # The gates stand in rows of six, and each row has a tie cell of its own,
  # which keeps the tie nets short and their load small.
  set held {}
  set tie_nets {}
  set cells 0
  set offset 0
  foreach cell $mix {
    set row [expr {$offset / 6}]
    set row_y [expr {$y + $row * 0.27 * $dbu}]
    if {$offset % 6 == 0} {
      set tie [odb::dbInst_create $block [spare_master ${spare_tie_low}_$spare_flavor] ${cluster}_tie$row]
      set tie_net [odb::dbNet_create $block ${cluster}_tie_low$row]
      [$tie findITerm L] connect $tie_net
      place_near $tie [expr {$x - 0.6 * $dbu}] $row_y
      lappend held $tie
      lappend tie_nets $tie_net
      incr cells
    }
    set inst [odb::dbInst_create $block [spare_master ${cell}_$spare_flavor] ${cluster}_g$offset]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    place_near $inst [expr {$x + ($offset % 6) * 0.6 * $dbu}] $row_y
    lappend held $inst
    incr offset
    incr cells
  }

  # Flops
  set clocks [list [unit_clock $unit]]
  if {$cluster_index - 1 == $port_site} {
    set clocks [concat $clocks [lrepeat $spare_register_clock_flops $register_clock_net]]
  }
  foreach clock_net $clocks {
    set flop [odb::dbInst_create $block [spare_master ${spare_flop}_$spare_flavor] ${cluster}_f$flop_count]
    [$flop findITerm D] connect [lindex $tie_nets 0]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable_net
    place_near $flop [expr {$x - 1.8 * $dbu}] [expr {$y + $flop_count % 2 * 0.27 * $dbu}]
    incr flop_count
    incr cells
  }
  incr spare_count $cells

  # Repair and the tie-break ECO must leave the gates and their tie alone. The
  # flops stay free, because the tree builder stops on a held flop.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }
  puts $report [format "%-12s %-8s %-16s %9.2f %9.2f %6d" $cluster $kind $unit \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells]
}
close $report
puts "spares: [llength $sites] clusters, $spare_count cells, $flop_count flops"

global_connect
check_supply_pins

save_stage 4_1_spares
