source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# MACRO CLOCK GATES
# A gate in front of a macro clock pin stands just outside the macro's halo,
# level with the pin, so that the gated net is a short stub. The legalizer
# finds the nearest free site later. The pin's 25 fF would give a two-drive
# gate a slew of 120 ps at the slow corner, so the gate may take a larger cell.
if {$macro_gate_placement} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    if {$macro_gate_cell ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    }
    set pin [lindex $loads 0]
    set macro_box [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set halo [expr {round($macro_halo * $dbu)}]
    set width [[$inst getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "placement: $moved macro clock gates placed at their macros"
}

save_stage 4_1_global_place
