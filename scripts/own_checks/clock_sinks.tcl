foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# SINKS
# Every clock pin of a register or macro that a clock reaches, with its latest
# and earliest rising arrival under the constraints' derates.
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $::env(CLOCK_CORNER)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "clock $name"
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind flop
    if {[string match fake* $master]} {
      set kind macro
    }
    puts $report [format "sink %s %s %s %s %s" $name $kind [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# MACRO CLOCK PINS
# A register file's write clock is no clock pin to the timer, so every macro
# clock pin is listed with the clocks that reach it.
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq ""} {
      puts $report "macro_pin [get_full_name $pin] -"
    } else {
      puts $report [format "macro_pin %s %s %s %s" [get_full_name $pin] [join $clocks ,] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}
puts $report "end"
close $report
