source [file join [file dirname [info script]] .. flow common.tcl]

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

read_db $::env(BASE_RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
proc spare {inst} {
  return [string equal -length [string length $::spare_prefix] $::spare_prefix [$inst getName]]
}

proc spare_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set spare_start [dict create]
foreach inst [$block getInsts] {
  if {[spare $inst]} {
    dict set spare_start [$inst getName] [spare_state $inst]
  }
}

remove_fillers
global_route -start_incremental

# EDIT HELPERS
set new_cells {}
set touched_nets [dict create]
set unit_cells [dict create]
set unit regs

proc indexed {name index} {
  return "$name\\\[$index\\\]"
}

proc register {name} {
  foreach suffix {$_DFF_P_ $_DFFE_PP_} {
    set inst [[ord::get_db_block] findInst $name$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no register $name"
}

proc register_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

# A port that meets an input buffer of its own is read behind that buffer.
proc port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc add_cell {master_name name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
  dict incr ::unit_cells $::unit
  return $inst
}

# A cell is regular threshold unless its name gives the flavor (INVx3_L).
proc library_cell {cell} {
  if {[regexp {^(.*)_(R|L|SL)$} $cell -> base flavor]} {
    return ${base}_ASAP7_75t_$flavor
  }
  return ${cell}_ASAP7_75t_R
}

proc gate {cell label args} {
  set net [odb::dbNet_create $::block eco_${label}_out]
  add_cell [library_cell $cell] eco_$label [dict create {*}$args Y $net]
  return $net
}

# New flops are scan twins from the start. Their clock, scan input and scan
# enable are joined once they have a place.
proc flop {name output data cell} {
  return [add_cell [library_cell $cell] $name [dict create D $data QN $output]]
}

proc reconnect {iterm net} {
  if {[spare [$iterm getInst]]} {
    error "eco: [[$iterm getInst] getName] is a spare cell"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# RESET AND ACCESS TERMS
# The synchronized resets exist only inside gates, so each is rebuilt from its
# second stage, the raw port and the scan bypass.
set scan_mode [port_signal scan_mode]
set core_sync_inverse [register_output core_reset_sync.second_stage]
set core_port_low [gate NAND2x1 core_reset_port A $scan_mode B [port_signal rst_core_n]]
set core_reset_or [gate OR2x2 core_reset_stage A $scan_mode B $core_sync_inverse]
set core_reset_inverse [gate AND2x2 core_reset_inverse A $core_reset_or B $core_port_low]
set reg_reset_or [gate OR2x2 reg_reset_stage A $scan_mode B [register_output reg_reset_core_sync.second_stage]]
set reg_port_low [gate NAND2x1 reg_reset_port A $scan_mode B [port_signal rst_reg_n]]
set reg_reset [gate NAND2x1 reg_reset_core A $reg_reset_or B $reg_port_low]

set acknowledged [gate NAND2x1 acknowledged A [register_output regs.acknowledge_core] B $reg_reset]
set access [gate NOR3x1 access A [register_output regs.request_sync.second_stage] B $core_reset_inverse C $acknowledged]

# CONTROL REGISTER
set word {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend word [register_output [indexed regs.port.request_word $bit]]
}
set low_zero [gate AND3x1 word_low_zero A [lindex $word 0] B [lindex $word 1] C [lindex $word 2]]
set high_zero [gate AND3x1 word_high_zero A [lindex $word 3] B [lindex $word 4] C [lindex $word 5]]
set control_word [gate AND2x2 control_word A $low_zero B $high_zero]
set control_access [gate NAND2x1 control_access A $access B $control_word]
set read_inverse [register_output regs.port.request_write]
set control_write [gate NOR2x1 control_write A $control_access B $read_inverse]
set control_keep [gate OR2x2 control_keep A $control_access B $read_inverse]

set control_inverse [odb::dbNet_create $block eco_tie_previous_inverse]
set next_inverse [gate AO22x1 control_next_inverse A1 $control_write \
  A2 [register_output [indexed regs.port.request_data 0]] B1 $control_keep B2 $control_inverse]
set control_next [gate NOR2x1 control_next A $next_inverse B $core_reset_inverse]
set control_flop [flop {regs.tie_previous$_DFFE_PP_} $control_inverse $control_next $eco_control_flop]

# CONTROL AND INFO READS
# Both read bits join the hold register's existing next-state term by an OR,
# because the base reads 0 in them.
set control_read [gate NAND3x1 control_read_inverse A $access B $control_word C $read_inverse]
set control_value [gate NOR2x1 control_value A $control_read B $control_inverse]
set hold_pin [[register [indexed regs.read_hold 0]] findITerm D]
reconnect $hold_pin [gate OR2x2 read_hold_0 A [$hold_pin getNet] B $control_value]

set info_ones [gate NOR3x1 info_ones A [lindex $word 0] B [lindex $word 1] C [lindex $word 3]]
set info_zeros [gate AND3x1 info_zeros A [lindex $word 2] B [lindex $word 4] C [lindex $word 5]]
set info_read [gate AND4x1 info_read A $info_ones B $info_zeros C $access D $read_inverse]
set hold_pin [[register [indexed regs.read_hold 8]] findITerm D]
reconnect $hold_pin [gate OR2x2 read_hold_8 A [$hold_pin getNet] B $info_read]

# CARRY-IN PINS
# Each kept compare-select node has one majority gate whose carry input sits on
# a tie cell of its own. The tie cell goes with the connection. Synthesis names
# that gate differently in each grade, so it is found by the tie, not by name.
# A tie cell that is a spare, or whose net reaches a spare, is never taken.
set removed_ties {}
set tie_drivers [dict create]
set tied_loads {}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [spare $inst]} {
    continue
  }
  foreach driver [$inst getITerms] {
    set net [$driver getNet]
    if {![$driver isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    set reaches_spare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
        if {[spare [$iterm getInst]]} {
          set reaches_spare 1
        }
      }
    }
    if {$reaches_spare} {
      continue
    }
    dict set tie_drivers [$net getName] $driver
    foreach load $loads {
      lappend tied_loads [$load getName] $load
    }
  }
}

proc carry_in {node net} {
  set prefix $node/
  set gates [dict create]
  foreach {name inst} $::tied_loads {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      dict set gates $name $inst
    }
  }
  if {[dict size $gates] != 1} {
    error "eco: [dict size $gates] cells on tie cells in $node, expected one carry-in gate"
  }
  set inst [lindex [dict values $gates] 0]
  if {![string match MAJ* [[$inst getMaster] getName]]} {
    error "eco: no carry-in gate in $node"
  }
  set tied {}
  foreach iterm [$inst getITerms] {
    set old [$iterm getNet]
    if {[$iterm isInputSignal] && $old ne "NULL" && [dict exists $::tie_drivers [$old getName]]} {
      lappend tied $iterm [dict get $::tie_drivers [$old getName]]
    }
  }
  if {[llength $tied] != 2} {
    error "eco: the carry-in of $node is not tied low"
  }
  lassign $tied iterm driver
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  if {[llength [$old getITerms]] == 1} {
    lappend ::removed_ties [[$driver getInst] getName]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }
}

# A column of tree nodes reads the delay line through a driver of its own, or
# directly where the grade names no driver cell.
proc column_driver {cell label net} {
  if {$cell eq ""} {
    return $net
  }
  return [gate $cell $label A $net]
}

# LANES
set lanes 0
while {[$block findInst [indexed lanes $lanes].relax_lane.row_labels\\\[0\\\]\$_DFF_P_] ne "NULL"} {
  incr lanes
}
if {$lanes == 0} {
  error "eco: no relaxation lanes found"
}

set lane_clock_source {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set unit [indexed lanes $lane]
  set prefix $unit.relax_lane
  set argmin $prefix.argmin_stages
  set bottom [expr {$lane == 0 ? 8 : 7}]   ;# BOTTOM_SLOT of the lane
  lappend lane_clock_source [register [indexed $prefix.row_labels 0]]

  # Delay line of the old label, slot bottom-1 down to 0, in the polarity of the RTL
  for {set slot [expr {$bottom - 1}]} {$slot >= 0} {incr slot -1} {
    for {set bit 0} {$bit < 2} {incr bit} {
      if {$slot == $bottom - 1} {
        set data [gate NOR2x1 lane${lane}_tie_gate_$bit A $control_inverse \
          B [register_output [indexed $prefix.row_labels $bit]]]
      } else {
        set data [gate INVx1 lane${lane}_tie_${slot}_$bit A $line_inverse([expr {$slot + 1}],$bit)]
        set line_value([expr {$slot + 1}],$bit) $data
      }
      set index [expr {2 * $slot + $bit}]
      set line_inverse($slot,$bit) [odb::dbNet_create $block eco_lane${lane}_tie_labels_${index}_inverse]
      flop [indexed $prefix.tie_labels $index]\$_DFF_P_ $line_inverse($slot,$bit) $data \
        [lindex $eco_line_flops [expr {min($slot, [llength $eco_line_flops] - 1)}]]
    }
  }

  # First-level columns
  # The low and the high nodes of the 16 trees stand in two columns. Without an
  # inverter cell of its own, the low column reads the delay line's inverter
  # that feeds slot 0.
  set low_column_zero [column_driver $eco_column_buffer lane${lane}_low_column_zero $line_inverse(1,0)]
  set low_column_one $line_value(1,1)
  if {$eco_column_inverter ne ""} {
    set low_column_one [gate $eco_column_inverter lane${lane}_low_column_one A $line_inverse(1,1)]
  }
  set high_column_zero [column_driver $eco_column_buffer lane${lane}_high_column_zero $line_inverse(1,0)]
  set high_column_one [column_driver $eco_column_buffer lane${lane}_high_column_one $line_inverse(1,1)]

  for {set pair 0} {$pair < 16} {incr pair} {
    set tree [indexed $argmin.trees $pair]

    # First level prefers label 1 or 3 when it is the old label, from one
    # decode per lane or one per tree
    if {$pair == 0 || $eco_decode_per_tree} {
      set copy [expr {$eco_decode_per_tree ? "_$pair" : ""}]
      set low_prefer [gate $eco_decode_cell lane${lane}_low_prefer$copy A $low_column_zero B $low_column_one]
      set high_prefer [gate $eco_decode_cell lane${lane}_high_prefer$copy A $high_column_zero B $high_column_one]
    }

    # Root prefers the second pair when the old label is that pair's winner
    set differ [gate XOR2x1 lane${lane}_root_differ_$pair A $line_inverse(0,0) \
      B [register_output [indexed $argmin.high_right $pair]]]
    set root_prefer [gate NOR2x1 lane${lane}_root_prefer_$pair A $line_inverse(0,1) B $differ]
    carry_in $tree.low_node $low_prefer
    carry_in $tree.high_node $high_prefer
    carry_in $tree.root_node $root_prefer
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_ties] tie cells removed"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, clock and scan
# aside, repeated until the chains of new cells settle. Only the new cells are
# then legalized.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set neighbours [dict create]
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] eq [$scan_mode getName]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}

set position [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set name [$other getName]
      if {[dict exists $is_new $name]} {
        if {![dict exists $position $name]} {
          continue
        }
        lassign [dict get $position $name] x y
      } else {
        lassign [cell_center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [cell_center $inst] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
}
puts [format "eco: new cells legalized within %.1f um of their targets" $displacement]

# CLOCK BRANCHES
# A clock branch is the lane's clock gate, or the ungated tree of a clock port.
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set branch_of_leaf [dict create]
set flops_on_branch [dict create]
set leaf_load [dict create]
set leaf_driver [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $branch_of_leaf $leaf_name]} {
    dict set branch_of_leaf $leaf_name [clock_branch $leaf]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaf_driver $leaf_name [cell_center [$iterm getInst]]
      }
    }
  }
  if {![spare $inst]} {
    dict lappend flops_on_branch [dict get $branch_of_leaf $leaf_name] $inst
  }
  dict incr leaf_load $leaf_name
}
set leaf_bound [tcl::mathfunc::max {*}[dict values $leaf_load]]

proc branch {inst} {
  return [dict get $::branch_of_leaf [[[$inst findITerm CLK] getNet] getName]]
}

set new_flops {}
set flop_branch [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend new_flops $inst
  if {$inst eq $control_flop} {
    dict set flop_branch $name [branch [register regs.commit_pending]]
  } else {
    regexp {^lanes\\\[([0-9]+)\\\]} $name -> lane
    dict set flop_branch $name [branch [lindex $lane_clock_source $lane]]
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# CLOCK LEAVES
# Taking the single nearest leaf piled a lane's new flops onto one buffer, and
# its slew and arrival moved the whole block's skew. Nor does a nearby sink
# serve: some leaves stretch 50 um from their buffer, and a flop added at the
# far end raised the clock slew by 12 ps. Each new flop takes the least loaded
# leaf of its branch whose buffer lies within the search distance, else the
# leaf with the nearest buffer, and no leaf grows past the largest fanout that
# the base tree built.
proc key_less {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

set leaf_search [expr {12.0 * $dbu}]   ;# about the reach of a base leaf in the lanes
set leaf_added [dict create]
foreach inst $new_flops {
  set name [$inst getName]
  set here [cell_center $inst]
  set best_leaf ""
  set best_key {}
  dict for {leaf_name branch_name} $branch_of_leaf {
    if {$branch_name ne [dict get $flop_branch $name] || [dict get $leaf_load $leaf_name] >= $leaf_bound} {
      continue
    }
    set reach [distance $here [dict get $leaf_driver $leaf_name]]
    if {$reach <= $leaf_search} {
      set key [list 0 [dict get $leaf_load $leaf_name] $reach]
    } else {
      set key [list 1 $reach 0]
    }
    if {$best_leaf eq "" || [key_less $key $best_key]} {
      set best_leaf $leaf_name
      set best_key $key
    }
  }
  if {$best_leaf eq ""} {
    error "eco: no clock leaf with spare load on branch [dict get $flop_branch $name] for $name"
  }
  set net [$block findNet $best_leaf]
  [$inst findITerm CLK] connect $net
  touch $net
  dict incr leaf_load $best_leaf
  dict incr leaf_added $best_leaf
}
set largest_added 0
dict for {leaf_name count} $leaf_added {
  set largest_added [expr {max($largest_added, [dict get $leaf_load $leaf_name])}]
}
puts "eco: [llength $new_flops] new flops on [dict size $leaf_added] clock leaves, largest leaf now $largest_added sinks (base tree at most $leaf_bound)"

# SCAN CHAINS
# Chains are traced from their scan_in ports through buffers and inverters.
proc next_scan_stage {net} {
  set frontier [list $net]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set members {}
  set stage [next_scan_stage [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {1} {
    if {[llength $stage] != 1} {
      error "eco: scan chain $chain branches or breaks after [llength $members] flops"
    }
    set stage [lindex $stage 0]
    if {[string match scan_out* $stage]} {
      break
    }
    lappend members $stage
    set stage [next_scan_stage [[$stage findITerm QN] getNet]]
  }
  if {$stage ne "scan_out\[$chain\]"} {
    error "eco: scan chain $chain ends at $stage"
  }
  return $members
}

# Each new flop goes just ahead of an old flop of a core chain that is still
# short of its share, so that the chains end within one flop of each other and
# the shift time grows by the least. That flop and the one ahead of it must sit
# on the new flop's clock branch: a shift path from the ungated tree into a
# lane's gated branch missed hold at the fast corner. Neither may be a spare.
set chain_length [dict create]
set core_members [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_register_chain} {
    continue
  }
  set members [trace_chain $chain]
  dict set chain_length $chain [llength $members]
  foreach predecessor [lrange $members 0 end-1] member [lrange $members 1 end] {
    if {[branch $member] eq [branch $predecessor] && ![spare $member] && ![spare $predecessor]} {
      set source ""
      foreach iterm [[[$member findITerm SI] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [cell_center [$iterm getInst]]
        }
      }
      dict lappend core_members [branch $member] [list $member $chain [cell_center $member] $source]
    }
  }
}
set core_total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_flops]}]
set core_chains [dict size $chain_length]
set share [expr {$core_total / $core_chains}]
set longer [expr {$core_total % $core_chains}]
set chain_quota [dict create]
foreach {chain length} [lsort -stride 2 -index 1 -integer -decreasing $chain_length] {
  set target [expr {$longer > 0 ? $share + 1 : $share}]
  if {$longer > 0} {
    incr longer -1
  }
  dict set chain_quota $chain [expr {max(0, $target - $length)}]
}

# Two ways of handing out the places are kept, chosen by eco_chain_placement.
# The greedy one hands out chains nearest first over all new flops, and a flop
# that finds its chains full moves an earlier one on (an augmenting path).
# Within its chain each new flop then takes the nearest free place. The flow
# one solves a minimum-cost flow, in which each new flop takes one place, each
# place at most one flop and each chain its share. A place there costs the
# wire from the driver of its scan input to the new flop and on to the old
# flop, since that driver's net is often a functional one, and each chain
# offers a flop only its nearest places, as many as the flop's branch has new
# flops. The two give different chains on the same base, so each grade keeps
# the one it was released with.
proc place_flop {name visited} {
  upvar #0 reach_of reach_of chain_of chain_of members_of members_of chain_quota chain_quota
  set chains [lsort -real -stride 2 -index 1 [dict get $reach_of $name]]
  foreach {chain reach} $chains {
    if {[dict exists $visited $chain]} {
      continue
    }
    dict set visited $chain 1
    set members [expr {[dict exists $members_of $chain] ? [dict get $members_of $chain] : {}}]
    if {[llength $members] < [dict get $chain_quota $chain]} {
      dict set chain_of $name $chain
      dict lappend members_of $chain $name
      return 1
    }
    foreach other $members {
      if {[place_flop $other $visited]} {
        set members [dict get $members_of $chain]
        set index [lsearch -exact $members $other]
        dict set members_of $chain [lreplace $members $index $index $name]
        dict set chain_of $name $chain
        return 1
      }
    }
  }
  return 0
}

proc add_arc {from to capacity cost} {
  global arc_head arc_capacity arc_cost arc_count arcs_from
  foreach {tail head forward weight} [list $from $to $capacity $cost $to $from 0 [expr {-$cost}]] {
    set arc_head($arc_count) $head
    set arc_capacity($arc_count) $forward
    set arc_cost($arc_count) $weight
    lappend arcs_from($tail) $arc_count
    incr arc_count
  }
}

set successor_of [dict create]
if {$eco_chain_placement eq "greedy"} {
  set reach_of [dict create]
  set places_of [dict create]
  foreach inst $new_flops {
    set name [$inst getName]
    set here [cell_center $inst]
    foreach entry [dict get $core_members [dict get $flop_branch $name]] {
      lassign $entry other chain position
      dict lappend places_of $name,$chain [list [distance $here $position] $other]
    }
    foreach chain [dict keys $chain_quota] {
      if {[dict exists $places_of $name,$chain]} {
        dict set places_of $name,$chain [lsort -real -index 0 [dict get $places_of $name,$chain]]
        dict set reach_of $name $chain [lindex [dict get $places_of $name,$chain] 0 0]
      }
    }
  }

  set chain_of [dict create]
  set members_of [dict create]
  set order [lsort -real -index 0 [lmap name [dict keys $reach_of] {
    list [tcl::mathfunc::min {*}[dict values [dict get $reach_of $name]]] $name
  }]]
  foreach entry $order {
    if {![place_flop [lindex $entry 1] [dict create]]} {
      error "eco: no core chain has room for [lindex $entry 1]"
    }
  }

  set taken [dict create]
  foreach entry $order {
    set name [lindex $entry 1]
    foreach place [dict get $places_of $name,[dict get $chain_of $name]] {
      set other [[lindex $place 1] getName]
      if {![dict exists $taken $other]} {
        dict set successor_of $name $other
        dict set taken $other 1
        break
      }
    }
  }
} elseif {$eco_chain_placement eq "flow"} {
  set arc_count 0
  set place_arcs {}
  set place_chain [dict create]
  set offered [expr {[tcl::mathfunc::max {*}[lmap branch_name [dict values $flop_branch] {
    llength [lsearch -all -exact [dict values $flop_branch] $branch_name]
  }]]}]
  dict for {chain quota} $chain_quota {
    add_arc chain:$chain sink $quota 0
  }
  foreach inst $new_flops {
    set name [$inst getName]
    set here [cell_center $inst]
    add_arc source flop:$name 1 0
    set places [dict create]
    foreach entry [dict get $core_members [dict get $flop_branch $name]] {
      lassign $entry other chain position source
      dict lappend places $chain [list [expr {int([distance $here $position] + [distance $here $source])}] $other]
    }
    dict for {chain entries} $places {
      if {![dict exists $chain_quota $chain]} {
        continue
      }
      foreach entry [lrange [lsort -integer -index 0 $entries] 0 [expr {$offered - 1}]] {
        lassign $entry cost other
        set place [$other getName]
        if {![dict exists $place_chain $place]} {
          dict set place_chain $place $chain
          add_arc place:$place chain:$chain 1 0
        }
        lappend place_arcs $arc_count $name $place
        add_arc flop:$name place:$place 1 $cost
      }
    }
  }

  foreach inst $new_flops {
    array unset distance_to
    array unset via
    array unset queued
    set distance_to(source) 0
    set queue {source}
    set queued(source) 1
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set node [lindex $queue $next]
      unset queued($node)
      foreach arc $arcs_from($node) {
        if {$arc_capacity($arc) <= 0} {
          continue
        }
        set head $arc_head($arc)
        set reach [expr {$distance_to($node) + $arc_cost($arc)}]
        if {![info exists distance_to($head)] || $reach < $distance_to($head)} {
          set distance_to($head) $reach
          set via($head) $arc
          if {![info exists queued($head)]} {
            lappend queue $head
            set queued($head) 1
          }
        }
      }
    }
    if {![info exists distance_to(sink)]} {
      error "eco: the core chains have no room for [llength $new_flops] new flops"
    }
    for {set node sink} {$node ne "source"} {set node $arc_head([expr {$arc ^ 1}])} {
      set arc $via($node)
      incr arc_capacity($arc) -1
      incr arc_capacity([expr {$arc ^ 1}])
    }
  }

  foreach {arc name place} $place_arcs {
    if {$arc_capacity($arc) == 0} {
      dict set successor_of $name $place
    }
  }
} else {
  error "eco: unknown chain placement $eco_chain_placement"
}

set hooked 0
set scan_wire 0
foreach inst $new_flops {
  set name [$inst getName]
  if {![dict exists $successor_of $name]} {
    error "eco: no core chain has room for $name"
  }

  # Scan enable from the nearest old flop of the same branch
  set here [cell_center $inst]
  set nearest ""
  set best -1
  foreach other [dict get $flops_on_branch [dict get $flop_branch $name]] {
    set reach [distance $here [cell_center $other]]
    if {$best < 0 || $reach < $best} {
      set best $reach
      set nearest $other
    }
  }
  set net [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  touch $net

  set anchor [$block findInst [dict get $successor_of $name]]
  set scan_pin [$anchor findITerm SI]
  foreach iterm [[$scan_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set detour [expr {int([distance $here [cell_center $anchor]] + [distance $here [cell_center [$iterm getInst]]])}]
      set scan_wire [expr {max($scan_wire, $detour)}]
    }
  }
  [$inst findITerm SI] connect [$scan_pin getNet]
  touch [$scan_pin getNet]
  reconnect $scan_pin [[$inst findITerm QN] getNet]
  incr hooked
}
puts [format "eco: $hooked new flops joined to scan chains, longest scan detour %.1f um" [expr {double($scan_wire) / $dbu}]]

global_connect
check_supply_pins

# ROUTING
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_eco.rpt
estimate_parasitics -global_routing

# HOLD PADDING
# The clock reaches the leaves of one lane up to 30 ps apart at FF, so a shift
# path between a new flop and an old flop on another leaf can fall short of the
# hold margin that the base's repair keeps at global route. The data and scan
# inputs of the new flops, and the scan input that each new flop drives, take a
# delay buffer while their hold slack is short of that margin. Only the buffers
# are legalized, and they are routed in another incremental pass.
set hold_inputs {}
foreach inst $new_flops {
  lappend hold_inputs [$inst getName] D [$inst getName] SI [dict get $successor_of [$inst getName]] SI
}
set hold_buffers 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set short {}
  foreach {name pin} $hold_inputs {
    if {[get_property [get_pins $name/$pin] slack_min] < $repair_hold_margin} {
      lappend short $name $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }

  global_route -start_incremental
  set pads {}
  foreach {name pin} $short {
    set unit [lindex [split $name .] 0]
    set iterm [[$block findInst $name] findITerm $pin]
    set net [odb::dbNet_create $block eco_hold_${hold_buffers}_out]
    set pad [add_cell $hold_buffer_cell eco_hold_$hold_buffers [dict create A [$iterm getNet] Y $net]]
    reconnect $iterm $net
    lassign [cell_center [$iterm getInst]] x y
    $pad setLocation [expr {int($x)}] [expr {int($y)}]
    $pad setPlacementStatus PLACED
    lappend pads $pad
    incr hold_buffers
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $pads && [$inst getPlacementStatus] eq "PLACED"} {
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
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "eco: $hold_buffers hold buffers on flop inputs"

# SCAN CHAIN REPORT
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-40s %s" chain clock flops first last]
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [trace_chain $chain]
  set clock [clock_branch [[[lindex $members 0] findITerm CLK] getNet]]
  if {$clock ne $scan_register_clock} {
    set clock $scan_core_clock
  }
  puts $report [format "%-6d %-10s %7d  %-40s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chained [llength $members]
}
close $report
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "eco: the chains hold $chained of $scan_flops scan flops"
}
puts "eco: $scan_flops scan flops in $scan_chain_count chains"

# CELL RECORD
set report [open $reports_dir/eco_cells.rpt w]
dict for {name count} $unit_cells {
  puts $report [format "%-12s %4d" [string map {\\ {}} $name] $count]
}
puts $report [format "%-12s %4d" added [llength $new_cells]]
puts $report [format "%-12s %4d" removed [llength $removed_ties]]
foreach name $removed_ties {
  puts $report "removed $name"
}
close $report

# TIMING AT GLOBAL ROUTE
foreach scene [list $slow_scene $fast_scene] {
  puts [format "eco at global route, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set report_file $reports_dir/7_grt_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_file
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -through [get_nets eco_*] -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -through [get_nets eco_*] -fields {slew cap fanout} -digits 1 >> $report_file
save_stage 7_grt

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
  error "routing: the ECO route has $drc_markers router markers and $antenna_violations antenna violations"
}

# SPARES UNCHANGED
set changed {}
foreach inst [$block getInsts] {
  if {[spare $inst] && ![dict exists $spare_start [$inst getName]]} {
    lappend changed [$inst getName]
  }
}
dict for {name state} $spare_start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [spare_state $inst] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] spare cells changed, among them [lrange $changed 0 4]"
}
puts "eco: [dict size $spare_start] spare cells unchanged"

save_stage 8_route
