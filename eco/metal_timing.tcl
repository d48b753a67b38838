source [file join [file dirname [info script]] .. flow settings.tcl]

# TIMING OF THE CHANGE'S NETS
# One database and one mode a session, at the slow corner with the level's
# sign-off constraints: the start with its extraction, the patched database
# before routing (kept wiring extracted, new branches estimated), or the routed
# revision with sign-off's extraction. For each changed net: its driver, its
# load (pin and wire capacitance, fF), the worst setup slack of the paths
# through it (ps), none where no path is timed, and the endpoint of that path.
# On the patched and routed sides the net's path is also timed to the
# endpoint that was worst through it on the start, so that the slack that the
# start's path keeps stands beside the worst of the new paths. Then the
# register-port crossings into the flag and the two read-hold flops.
set kind $::env(TIMING_KIND)
if {$kind ni {start patched routed}} {
  error "metal timing: no kind named $kind"
}

foreach flavor $liberty_flavors {
  foreach group $liberty_groups {
    set library asap7sc7p5t_[format $group $flavor]
    if {[string match SEQ_* $group]} {
      read_liberty $::env(TIMING_LIBERTY_DIR)/[string map {.lib.gz .lib} $library]
    } else {
      read_liberty $platform_dir/lib/NLDM/$library
    }
  }
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $design_name
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set out [open $::env(TIMING_OUT) w]
puts $out "kind\t$kind\tmode\t$::env(TIMING_MODE)"

# The worst slack through an object, optionally to one endpoint, and that
# endpoint.
proc worst_through {object args} {
  set worst ""
  set end none
  foreach path [find_timing_paths -through $object {*}$args -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $end]
}

# The start's endpoint of each net, for the other sides.
set start_ends [dict create]
if {$kind ne "start"} {
  set file [open $::env(TIMING_START)]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [llength $fields] == 6} {
      dict set start_ends [lindex $fields 1] [lindex $fields 5]
    }
  }
  close $file
  if {[dict size $start_ends] == 0} {
    error "metal timing: no nets in $::env(TIMING_START)"
  }
}

set file [open $::env(TIMING_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set absent 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    # A net that the change made exists only on the patched and routed sides.
    if {$kind ne "start"} {
      error "metal timing: no net $name"
    }
    puts $out "net\t$name\tabsent"
    incr absent
    continue
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver $port
    }
  }
  if {$driver eq ""} {
    error "metal timing: net $name has no driver"
  }
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "metal timing: no capacitance reported for $name"
  }
  if {$high eq ""} {
    set high $low
  }
  lassign [worst_through $driver] slack end
  set kept ""
  if {$kind ne "start"} {
    set kept none
    if {[dict exists $start_ends $name] && [dict get $start_ends $name] ne "none"} {
      set start_end [get_pins -quiet [dict get $start_ends $name]]
      if {[llength $start_end] != 1} {
        set start_end [get_ports -quiet [dict get $start_ends $name]]
      }
      if {[llength $start_end] != 1} {
        error "metal timing: no endpoint [dict get $start_ends $name] for $name"
      }
      set kept [lindex [worst_through $driver -to $start_end] 0]
    }
  }
  set line [format "net\t%s\t%s\t%.3f\t%s\t%s" $name [get_full_name $driver] $high $slack $end]
  if {$kind ne "start"} {
    append line "\t$kept"
  }
  puts $out $line
}

# CROSSINGS
# From the request, word, write and data registers of the register port
# (clk_reg) into the flag and the two read-hold flops (clk_core), under the
# crossing bound of the constraints.
if {$kind ne "start"} {
  proc data_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        return $pin
      }
    }
    error "metal timing: [get_full_name $cell] has no pin D"
  }
  set ends [list [data_pin [get_cells $::env(TIMING_FLAG)]]]
  foreach bit {2 9} {
    set hold {}
    foreach cell [get_cells regs.read_hold*] {
      if {[string first "regs.read_hold\[$bit\]" [get_full_name $cell]] == 0} {
        lappend hold $cell
      }
    }
    if {[llength $hold] != 1} {
      error "metal timing: [llength $hold] registers read_hold\[$bit\]"
    }
    lappend ends [data_pin [lindex $hold 0]]
  }
  set crossing 0
  foreach end $ends {
    if {[llength $end] != 1} {
      error "metal timing: a crossing end is not one pin"
    }
    set paths [find_timing_paths -from [get_cells regs.port.request*] -to $end -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "metal timing: no crossing into [get_full_name $end]"
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $out [format "crossing\t%s\t%s\t%.1f\t%.1f" [get_full_name $end] \
      [get_full_name [get_property [lindex [get_property $path points] 0] pin]] $arrival [get_property $path slack]]
    report_checks -from [get_cells regs.port.request*] -to $end -path_delay max -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 > $::env(TIMING_CROSSINGS).crossing_$crossing.rpt
    incr crossing
  }
}
puts $out "end\t[llength $names] nets, $absent absent"
close $out
