source [file join [file dirname [info script]] .. flow common.tcl]

# HELD NETS
# The router also moves sound wires of other nets to make way, clock trunks
# included. In this session every net but the changed ones becomes special,
# with its shapes as special wires, so that the router sees fixed metal and
# lays the changed nets alone. Only their wiring is taken from here.
read_def $results_dir/8_metal_patched.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $results_dir/metal_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  dict set changed $name $net
}
close $file

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$::shape xMin] - [$box xMin]}] \
        [expr {[$::shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return 1
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}
puts "metal: $held nets held, [dict size $changed] nets to route"

# ROUTING
set instances [llength [$block getInsts]]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# The new wiring keeps to the lowest layers, so that the fewest masks change.
# Wires that the changed nets already had stay where they are.
set_net_routing -layers $metal_change_layers [dict values $changed]
global_route -congestion_report_file $reports_dir/7_congestion_metal.rpt

# Antennas are cured with metal alone, because a metal-only change adds no diode.
set drc_report $reports_dir/8_metal_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -bridge_antennas -verbose 1

set drc_markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "metal routing: $drc_markers router markers"
if {$drc_markers > 0} {
  error "metal: the route of the changed nets has $drc_markers router markers"
}
if {[llength [$block getInsts]] != $instances} {
  error "metal: the route added or removed cells"
}
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal: net [$net getName] is not routed"
  }
}

write_def $results_dir/8_metal_routed.def
