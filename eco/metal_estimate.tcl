source [file join [file dirname [info script]] .. flow common.tcl]

# PATCHED DATABASE FOR TIMING BEFORE ROUTING
# The change's nets are timed on the patched database before its wiring is
# routed. This session writes the patched netlist, the placement estimate of
# every net's parasitics, and the pins of each changed net that kept its
# wiring, with their places, so that only the new branches are estimated and
# the kept wiring keeps the start's extraction (scripts/metal_parasitics.py).
read_db $results_dir/8_metal_patched.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# No constraints are read, since the estimator leaves out every net that case
# analysis holds constant, and a net constant in one mode is timed in another.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set timing_dir $::env(METAL_TIMING_DIR)
file mkdir $timing_dir
write_verilog $timing_dir/patched.v
estimate_parasitics -placement -spef_file $timing_dir/estimate.spef

# One line a pin: net, kept or new wiring, instance, pin, x and y in um, and
# the cell. A port is named as its own instance with the pin and cell PIN.
set file [open $results_dir/metal_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set out [open $timing_dir/pins.tsv w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal timing: no net $name on the patched database"
  }
  set wiring [expr {[$net getWire] eq "NULL" ? "new" : "kept"}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $wiring [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [[[$iterm getInst] getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out [format "%s\t%s\t%s\tPIN\t%.3f\t%.3f\tPIN" $name $wiring [$bterm getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $out
puts "metal timing: [llength $names] nets, patched netlist and placement estimate written"
