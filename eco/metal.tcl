source [file join [file dirname [info script]] .. flow common.tcl]

# CHOICES
# A grade's metal settings may take each read OR nearest its read-hold flop
# rather than amid its inputs, place a gate by the drivers of some of its
# inputs alone (the tapped registers whose paths are tight), and decode
# STATUS's zero word bits 2, 4 and 5 from the tie-break's INFO term where the
# revision has it, rather than tap those registers again. Off unless set.
set metal_read_or_at_load 0
set metal_driver_anchors {}
set metal_status_from_info_zeros 0
if {[info exists ::env(METAL_SETTINGS)] && $::env(METAL_SETTINGS) ne ""} {
  source $::env(METAL_SETTINGS)
}

# A trial maps the change onto the spares of a placed base and reports what it
# would use. The change itself edits the routed revision and writes the patched
# layout with the wires of every touched net removed, for the held-net route.
set trial [expr {$::env(METAL_MODE) eq "trial"}]
read_db $::env(METAL_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc indexed {name index} {
  return "$name\\\[$index\\\]"
}

proc register {name} {
  foreach suffix {$_DFF_P_ $_DFFE_PP_ $_SDFF_PP0_ $_SDFFE_PP0P_} {
    set inst [[ord::get_db_block] findInst $name$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal: no register $name"
}

proc register_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc register_input {name} {
  return [[[register $name] findITerm D] getNet]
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

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [cell_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "metal: net [$net getName] has no driver"
}

# CLOCK BRANCHES
# A branch is the clock gate that a flop's leaf hangs from, or the clock port
# of an ungated tree.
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

# FREE SPARES
# A spare is free while every input still sits on a tie net of its cluster.
proc kind_of {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
  return $kind
}

proc is_tied {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match "${::spare_prefix}*_tie_low*" [$net getName]]}]
}

set free_gates [dict create]
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    if {[is_tied [$inst findITerm D]]} {
      lappend free_flops $inst
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tied $iterm]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_gates [kind_of [$master getName]] $inst
  }
}

# EDITS
set used {}
set touched [dict create]
set lost_pin [dict create]
set distances {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::lost_pin [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc take_nearest {candidates point} {
  set best ""
  set best_distance -1
  foreach inst $candidates {
    set here [distance $point [cell_center $inst]]
    if {$best_distance < 0 || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  return $best
}

# Each gate takes the nearest free spare of its kind to the middle of its
# input drivers and of any load given, or to the loads alone when asked, and
# drives a new net named by its label.
proc spare_gate {kind label pins {loads {}} {at_loads 0}} {
  set points {}
  if {[dict exists $::metal_driver_anchors $label]} {
    foreach pin [dict get $::metal_driver_anchors $label] {
      lappend points [net_driver_point [dict get $pins $pin]]
    }
  } elseif {!$at_loads} {
    dict for {pin net} $pins {
      lappend points [net_driver_point $net]
    }
  }
  foreach load $loads {
    lappend points [cell_center [$load getInst]]
  }
  set target [middle $points]
  if {![dict exists $::free_gates $kind]} {
    error "metal: no free spare $kind for $label"
  }
  set inst [take_nearest [dict get $::free_gates $kind] $target]
  if {$inst eq ""} {
    error "metal: no free spare $kind for $label"
  }
  dict set ::free_gates $kind [lsearch -all -inline -not -exact [dict get $::free_gates $kind] $inst]
  $inst setDoNotTouch 0
  dict for {pin net} $pins {
    connect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block tile_dropped_$label]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
      touch $output
    }
  }
  $inst setDoNotTouch 1
  lappend ::used [list $label $inst [expr {[distance $target [cell_center $inst]] / double($::dbu)}]]
  return $output
}

# RESET AND ACCESS TERMS
# The synchronized resets exist only inside gates, so each is rebuilt from its
# second stage, the raw port and the scan bypass. The tie-break revision has
# these terms as nets of its own ECO, so they are taken from there, which also
# keeps the change off the long reset and scan mode nets.
proc existing_term {label} {
  set net [$::block findNet eco_${label}_out]
  if {$net ne "NULL"} {
    lappend ::reused $label
  }
  return $net
}

set reused {}
set core_reset [existing_term core_reset_inverse]
if {$core_reset eq "NULL"} {
  set scan_mode [port_signal scan_mode]
  set core_port_low [spare_gate NAND2x1 core_reset_port [dict create A $scan_mode B [port_signal rst_core_n]]]
  set core_reset_or [spare_gate OR2x2 core_reset_stage [dict create A $scan_mode B [register_output core_reset_sync.second_stage]]]
  set core_reset [spare_gate AND2x2 core_reset [dict create A $core_reset_or B $core_port_low]]
}
set access [existing_term access]
if {$access eq "NULL"} {
  set scan_mode [port_signal scan_mode]
  set reg_reset_or [spare_gate OR2x2 reg_reset_stage [dict create A $scan_mode B [register_output reg_reset_core_sync.second_stage]]]
  set reg_port_low [spare_gate NAND2x1 reg_reset_port [dict create A $scan_mode B [port_signal rst_reg_n]]]
  set reg_reset_n [spare_gate NAND2x1 reg_reset_core [dict create A $reg_reset_or B $reg_port_low]]
  set acknowledged [spare_gate NAND2x1 acknowledged [dict create A [register_output regs.acknowledge_core] B $reg_reset_n]]
  set access [spare_gate NOR3x1 access [dict create A [register_output regs.request_sync.second_stage] B $core_reset C $acknowledged]]
}

# STATUS WORD
# The register outputs are inverted, so word 2 is 0, 1 inverted, and 2 to 5.
set word {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend word [register_output [indexed regs.port.request_word $bit]]
}
set write_inverse [register_output regs.port.request_write]
set zeros_term "NULL"
if {$metal_status_from_info_zeros} {
  set zeros_term [existing_term info_zeros]
}
if {$zeros_term ne "NULL"} {
  # INFO's word is 11 and STATUS's 2: both have bits 2, 4 and 5 at zero.
  set status_low [spare_gate AND3x1 status_low [dict create A [lindex $word 0] B [lindex $word 3] C $zeros_term]]
  set status_high $access
} else {
  set status_low [spare_gate AND3x1 status_low [dict create A [lindex $word 0] B [lindex $word 2] C [lindex $word 3]]]
  set status_high [spare_gate AND3x1 status_high [dict create A [lindex $word 4] B [lindex $word 5] C $access]]
}
set word_bit_one [spare_gate INVx1 word_bit_one [dict create A [lindex $word 1]]]
set status_access_inverse [spare_gate NAND3x1 status_access_inverse [dict create A $status_low B $status_high C $word_bit_one]]
set clear [spare_gate NOR3x1 clear [dict create A $status_access_inverse B $write_inverse \
  C [register_output [indexed regs.port.request_data 2]]]]

# DROP
# A counted drop is a flush (a valid TUSER beat, or a beat error) while a tile
# is open. The beat error is the next state of the framing error flag.
set tuser_beat [spare_gate NOR2x1 tuser_beat [dict create A [register_output ingest.beat_valid] B [register_output ingest.beat_tuser]]]
set flush_inverse [spare_gate NOR2x1 flush_inverse [dict create A $tuser_beat B [register_input ingest.framing_error]]]
set drop [spare_gate NOR2x1 drop [dict create A $flush_inverse B [register_output ingest.tile_open]]]

# FLAG
# The flag takes a spare flop of the ungated core clock near the register
# block. A drop wins over a clearing write, and a core reset over both.
set flag_target [cell_center [register regs.error_flag]]
set flag_candidates {}
foreach inst $free_flops {
  if {[clock_branch [[$inst findITerm CLK] getNet]] eq $scan_core_clock} {
    lappend flag_candidates $inst
  }
}
set flag [take_nearest $flag_candidates $flag_target]
if {$flag eq ""} {
  error "metal: no free spare flop on the ungated $scan_core_clock tree"
}
set flag_inverse [[$flag findITerm QN] getNet]
set keep [spare_gate NOR2x1 keep [dict create A $flag_inverse B $clear]]
set hold_inverse [spare_gate NOR2x1 hold_inverse [dict create A $drop B $keep]]
set flag_next [spare_gate NOR2x1 flag_next [dict create A $hold_inverse B $core_reset] [list [$flag findITerm D]]]
connect [$flag findITerm D] $flag_next
lappend used [list flag $flag [expr {[distance $flag_target [cell_center $flag]] / double($dbu)}]]

# READS
# Both read bits join the hold register's next-state term by an OR, because
# the released revisions read 0 in them.
set write [spare_gate INVx1 write [dict create A $write_inverse]]
set status_value [spare_gate NOR3x1 status_value [dict create A $status_access_inverse B $write C $flag_inverse]]
set hold_pin [[register [indexed regs.read_hold 2]] findITerm D]
connect $hold_pin [spare_gate OR2x2 read_hold_2 [dict create A [$hold_pin getNet] B $status_value] [list $hold_pin] \
  $metal_read_or_at_load]

set info_read [existing_term info_read]
if {$info_read eq "NULL"} {
  set info_ones [spare_gate NOR3x1 info_ones [dict create A [lindex $word 0] B [lindex $word 1] C [lindex $word 3]]]
  set info_zeros [spare_gate AND3x1 info_zeros [dict create A [lindex $word 2] B [lindex $word 4] C [lindex $word 5]]]
  set info_access [spare_gate AND3x1 info_access [dict create A $info_ones B $info_zeros C $access]]
  set info_read [spare_gate AND2x2 info_read [dict create A $info_access B $write_inverse]]
}
set hold_pin [[register [indexed regs.read_hold 9]] findITerm D]
connect $hold_pin [spare_gate OR2x2 read_hold_9 [dict create A [$hold_pin getNet] B $info_read] [list $hold_pin] \
  $metal_read_or_at_load]

# REPORT
set file [open $results_dir/metal_cells.txt w]
foreach entry $used {
  puts $file [[lindex $entry 1] getName]
}
close $file
set report [open $reports_dir/metal_spares.rpt w]
puts $report [format "%-22s %-28s %-12s %9s %9s %9s" term spare cell x_um y_um distance_um]
set kinds [dict create]
foreach entry $used {
  lassign $entry label inst distance
  lassign [cell_center $inst] x y
  puts $report [format "%-22s %-28s %-12s %9.2f %9.2f %9.2f" $label [$inst getName] \
    [kind_of [[$inst getMaster] getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
  dict incr kinds [kind_of [[$inst getMaster] getName]]
}
puts $report ""
dict for {kind count} [lsort -stride 2 $kinds] {
  if {[string match SDF* $kind]} {
    continue
  }
  set left [expr {[dict exists $free_gates $kind] ? [llength [dict get $free_gates $kind]] : 0}]
  puts $report [format "%-12s used %3d, free after %3d" $kind $count $left]
}
puts $report [format "%-12s used %3d, free after %3d" SDFHx1 1 [expr {[llength $free_flops] - 1}]]

# A SECOND CHANGE
# What each cluster of the register block and the ingest keeps after this one,
# by the base's map of clusters to units.
if {[info exists ::env(METAL_SPARE_SITES)] && $::env(METAL_SPARE_SITES) ne ""} {
  set file [open $::env(METAL_SPARE_SITES)]
  set sites [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  puts $report ""
  puts $report [format "%-12s %-8s %4s  %s" cluster unit used "left for a second change"]
  set listed 0
  foreach line $sites {
    lassign $line cluster kind unit
    if {$unit ni $spare_large_units} {
      continue
    }
    incr listed
    set taken 0
    foreach entry $used {
      if {[string match ${cluster}_* [[lindex $entry 1] getName]]} {
        incr taken
      }
    }
    set left {}
    dict for {gate members} [lsort -stride 2 $free_gates] {
      set count [llength [lsearch -all -glob [lmap inst $members {$inst getName}] ${cluster}_*]]
      if {$count > 0} {
        lappend left "$gate $count"
      }
    }
    set flops [llength [lsearch -all -glob [lmap inst $free_flops {$inst getName}] ${cluster}_*]]
    if {[string match ${cluster}_* [$flag getName]]} {
      incr flops -1
    }
    if {$flops > 0} {
      lappend left "SDFHx1 $flops"
    }
    puts $report [format "%-12s %-8s %4d  %s" $cluster $unit $taken [join $left {, }]]
  }
  if {$listed == 0} {
    error "metal: no cluster of $spare_large_units in $::env(METAL_SPARE_SITES)"
  }
}
close $report
puts "metal: [llength $used] spares used, [dict size $touched] nets touched, terms reused: [join $reused {, }]"

if {$trial} {
  exit
}

# TOUCHED NETS
# A net that lost a pin loses its wires, which would still reach that pin. A
# net that only gained loads keeps them, and the held-net route adds the
# branches to the new pins.
set file [open $results_dir/metal_nets.txt w]
set cleared 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost_pin $name]} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts $file $name
}
close $file
puts "metal: [dict size $touched] nets to route, $cleared of them from scratch"

save_stage 8_metal_patched -def
