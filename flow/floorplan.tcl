source [file join [file dirname [info script]] common.tcl]

# NETLIST AND CONSTRAINTS
read_verilog $::env(SYNTH_NETLIST)
link_design $design_name
read_constraints
check_constraints

# STARTING UTILIZATION
# Flops are counted at the area of their scan twins, which replace them right
# after this stage, so that the figure holds for the scan netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.2f%% (target %.0f%%)" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS BY MASTER
set above_stores {}
set banks {}
set label_planes {}
set previous_stores {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $above_store_master} {
    lappend above_stores $inst
  } elseif {$master_name eq $bank_master} {
    lappend banks $inst
  } elseif {$master_name eq $regfile_master && [string match $label_plane_pattern [$inst getName]]} {
    lappend label_planes $inst
  } elseif {$master_name eq $regfile_master} {
    lappend previous_stores $inst
  }
}
if {[llength $above_stores] != 1 || [llength $banks] != 8 || [llength $label_planes] != 1 || [llength $previous_stores] != 1} {
  error "floorplan: expected 1 above-row store, 8 cost banks, 1 label plane and 1 previous-row store"
}

# Banks are numbered by the generate index in their instance names.
set bank_names [lsort -dictionary [lmap inst $banks {$inst getName}]]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MACRO PLACEMENT
set core_left $core_margin
# Macros flush with the top or right edge stand back by a track margin,
# because place_macro moves them onto the next M4 track.
set core_right [expr {$core_margin + $core_width - $macro_track_margin}]
set core_top [expr {$core_margin + $core_height - $macro_track_margin}]
set channel_min [expr {$row_min_width + 2 * $macro_halo}]

set above_store [lindex $above_stores 0]
lassign [macro_size $above_store] above_width above_height
set above_y [expr {$core_top - $above_height}]
place_macro -macro_name [$above_store getName] -location [list $core_left $above_y] \
  -orientation $orientation_above_store

set previous_store [lindex $previous_stores 0]
lassign [macro_size $previous_store] store_width store_height
set store_y [expr {$above_y - 2 * $macro_halo - $store_height}]
place_macro -macro_name [$previous_store getName] -location [list $core_left $store_y] \
  -orientation $orientation_previous_store

# The bank stack hangs from the top edge. Bank k sits west of the lane
# channel and bank k+4 east of it, both with their pins on the channel, in the
# row that the bank-row order gives. The east column is flush with the core
# edge and the label plane sits under it, pins facing west, so that the lanes
# keep the whole width.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_west_x [expr {$core_left + $above_width + $ingest_channel}]
set bank_east_x [expr {$core_right - $bank_width}]
set lane_channel [expr {$bank_east_x - $bank_west_x - $bank_width}]
puts [format "floorplan: lane channel %.2f um" $lane_channel]
if {$ingest_channel < $channel_min || $lane_channel < $channel_min} {
  error "floorplan: a channel beside the banks is narrower than $channel_min um"
}

if {[lsort -integer $bank_row_order] ne {0 1 2 3}} {
  error "floorplan: the bank-row order must name banks 0 to 3 once each"
}

set index 0
foreach bank_name $bank_names {
  set row [lsearch -exact $bank_row_order [expr {$index % 4}]]
  set bank_y [expr {$core_top - ($row + 1) * $bank_height - $row * $bank_row_gap}]
  puts [format "floorplan: bank %d (%s) in row %d, read by lane %d" $index $bank_name $row \
    [expr {$index % 4 % $lane_count}]]
  if {$index < 4} {
    place_macro -macro_name $bank_name -location [list $bank_west_x $bank_y] \
      -orientation $orientation_bank_west
  } else {
    place_macro -macro_name $bank_name -location [list $bank_east_x $bank_y] \
      -orientation $orientation_bank_east
  }
  incr index
}

set label_plane [lindex $label_planes 0]
lassign [macro_size $label_plane] plane_width plane_height
set stack_bottom [expr {$core_top - 4 * $bank_height - 3 * $bank_row_gap}]
set plane_x [expr {$core_right - $plane_width}]
set plane_y [expr {$stack_bottom - $bank_row_gap - $plane_height}]
place_macro -macro_name [$label_plane getName] -location [list $plane_x $plane_y] \
  -orientation $orientation_label_plane

# MACRO LEGALITY
set macros [concat $above_stores $previous_stores $banks $label_planes]
set core_box [$block getCoreArea]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "macro $name is rotated ([$inst getOrient])"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr faults
    }
  }
  $inst setPlacementStatus FIRM
}
if {[$above_store getOrient] ni {R0 MY}} {
  puts "macro [$above_store getName] needs R0 or MY for its pins and supply stripes"
  incr faults
}
if {$faults > 0} {
  error "floorplan: $faults macro placement faults"
}

# HOLD BUFFER ROOM
# Every SRAM input needs a few hold buffers at every corner, right at the pin
# edge. A soft blockage beyond the halo keeps that strip free of the first
# placement, sized for the buffers of all inputs of the macro.
set hold_buffer [$db findMaster $hold_buffer_cell]
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set low_y [expr {double([$box yMin]) / $dbu}]
  set high_y [expr {double([$box yMax]) / $dbu}]
  set width [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area / ($high_y - $low_y)}]
  if {[$inst getOrient] in {R0 MX}} {
    set edge_x [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set far_x [expr {max($edge_x - $width, $core_left)}]
  } else {
    set edge_x [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set far_x [expr {min($edge_x + $width, $core_margin + $core_width)}]
  }
  create_blockage -soft -region [list [expr {min($edge_x, $far_x)}] $low_y [expr {max($edge_x, $far_x)}] $high_y]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set west_ports [ports_matching $pins_west]
set east_ports [ports_matching $pins_east]
set south_ports [ports_matching $pins_south]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $pin_corner_clock} {
    continue
  }
  if {$name ni [concat $west_ports $east_ports $south_ports]} {
    error "pins: port $name has no edge"
  }
}

# A drop-in grade takes every pin from the released layout instead of placing
# them afresh, because the pin placer follows the netlist and would move them.
if {[info exists pin_placement_file]} {
  source $pin_placement_file
} else {
  place_pin -pin_name $pin_corner_clock -layer $pin_layer_vertical \
    -location [list [expr {$core_left + $pin_corner_offset}] 0] -force_to_die_boundary

  set west_top [expr {$store_y - $macro_halo}]
  set south_start [expr {$core_left + $pin_corner_limit}]
  set_io_pin_constraint -pin_names $west_ports -region left:$south_start-$west_top
  set east_top [expr {$plane_y - $macro_halo}]
  set_io_pin_constraint -pin_names $east_ports -region right:$south_start-$east_top
  set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-$core_right
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}

save_stage 2_1_floorplan
