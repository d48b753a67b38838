source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/4_1_spares.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq ""} {
        return ""
      }
    }
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set register_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  dict set domain [$inst getName] $port
  if {$port eq $scan_core_clock} {
    lappend core_flops $inst
  } elseif {$port eq $scan_register_clock} {
    lappend register_flops $inst
  } else {
    error "scan: [$inst getName] is clocked from '$port'"
  }
}
puts "scan: [llength $core_flops] $scan_core_clock flops, [llength $register_flops] $scan_register_clock flops"

# SYNCHRONIZER INPUTS
# A flop whose D cone reaches a flop of the other clock or an asynchronous
# input is the first stage of a synchronizer (or a crossing capture), and must
# never be the last flop of a chain, where scan_out would carry it out.
set crossing_flops [dict create]
foreach inst [concat $core_flops $register_flops] {
  set own [dict get $domain [$inst getName]]
  set frontier [list [$inst findITerm D]]
  set seen [dict create]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      if {[string match *dbBTerm* $driver]} {
        if {[$driver getName] in $scan_asynchronous_inputs} {
          dict set crossing_flops [$inst getName] 1
        }
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $seen $source_name]} {
        continue
      }
      dict set seen $source_name 1
      if {[dict exists $domain $source_name]} {
        if {[dict get $domain $source_name] ne $own} {
          dict set crossing_flops [$inst getName] 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
}
puts "scan: [dict size $crossing_flops] flops capture a crossing"

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc sort_by {key items {order -increasing}} {
  return [lsort $order -command [list apply {{key a b} {
    set difference [expr {[$key $a] - [$key $b]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
  }} $key] $items]
}

proc end_on_plain_flop {chain crossing} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossing [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan: every flop of a chain captures a crossing"
}

proc scan_in_x {chain} {
  set box [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
  return [$box xMin]
}

# CHAIN ORDER
# The core flops are cut into vertical strips of equal count, one strip per
# chain, taken left to right in the order of the scan_in pins. Each chain
# runs up the left half of its strip and back down the right half, so that
# both ends stay near the south edge.
set core_chain_numbers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain != $scan_register_chain} {
    lappend core_chain_numbers $chain
  }
}
set core_chain_numbers [sort_by scan_in_x $core_chain_numbers]
set core_chains [llength $core_chain_numbers]
set core_flops [sort_by inst_x $core_flops]

set chains [dict create]
set total [llength $core_flops]
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set end [expr {($strip + 1) * $total / $core_chains}]
  set members [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $members] / 2}]
  set up [sort_by inst_y [lrange $members 0 [expr {$half - 1}]]]
  set down [sort_by inst_y [lrange $members $half end] -decreasing]
  dict set chains [lindex $core_chain_numbers $strip] [end_on_plain_flop [concat $up $down] $crossing_flops]
}

# The register-port flops form one short chain in greedy nearest-neighbour order.
set register_box [[$block findBTerm "scan_in\[$scan_register_chain\]"] getBBox]
set here_x [$register_box xMin]
set here_y [$register_box yMin]
set remaining $register_flops
set order {}
while {[llength $remaining] > 0} {
  set best 0
  set best_distance -1
  set index 0
  foreach inst $remaining {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $remaining $best]
  lappend order $inst
  lassign [$inst getLocation] here_x here_y
  set remaining [lreplace $remaining $best $best]
}
dict set chains $scan_register_chain [end_on_plain_flop $order $crossing_flops]

# STITCHING
# The twins have only QN, so every stage inverts. A chain of odd length ends in
# an inverter and an even one in a buffer, so that scan_out repeats scan_in.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Its driver is removed, and with it a tie cell
# that has no load left.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set sinks 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
      set driver [net_driver $input]
      if {$sinks == 0 && [llength [$input getBTerms]] == 0 && $driver ne ""
          && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $input
      }
    }
  }
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-40s %s" chain clock flops first last]
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  free_port_net $out_net
  if {[llength $members] % 2 == 1} {
    set cell $scan_inverter_cell
  } else {
    set cell $scan_buffer_cell
  }
  set master [$db findMaster $cell]
  set last [lindex $members end]
  set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }

  puts $report [format "%-6d %-10s %7d  %-40s %s" $chain [dict get $domain [[lindex $members 0] getName]] \
    [llength $members] [[lindex $members 0] getName] [$last getName]]
}
close $report

set open_inputs 0
foreach inst [concat $core_flops $register_flops] {
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "scan: $open_inputs scan flops have an open SI or SE"
}

global_connect
check_constraints

save_stage 4_2_scan_stitch -verilog
