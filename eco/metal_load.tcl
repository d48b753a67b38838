source [file join [file dirname [info script]] .. flow common.tcl]

read_def $results_dir/8_route.def
global_connect
check_supply_pins

# WIRES OF THE CHANGE
# Their boxes, in database units, for the picture.
set block [ord::get_db_block]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set input [open $results_dir/metal_nets.txt]
set output [open $results_dir/metal_wires.txt w]
foreach name [split [string trim [read $input]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $output "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $input
close $output

save_stage 8_route
