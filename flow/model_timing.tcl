source [file join [file dirname [info script]] settings.tcl]

set kind $::env(TIMING_KIND)
set corner $::env(TIMING_CORNER)
if {$kind ni {flat signoff model}} {
  error "model timing: no kind named $kind"
}
if {$corner ni {SS FF}} {
  error "model timing: no corner named $corner"
}

# LIBRARIES
# The cell libraries go first, because the first library read sets the units.
# The sequential ones are copies whose clock gates pass every edge.
if {$kind eq "model"} {
  read_liberty $::env(TIMING_MODEL)
} else {
  foreach flavor $liberty_flavors {
    foreach group $liberty_groups {
      set library asap7sc7p5t_[string map [list _SS_ _${corner}_] [format $group $flavor]]
      if {[string match SEQ_* $group]} {
        read_liberty $::env(TIMING_LIBERTY_DIR)/$library
      } else {
        read_liberty $platform_dir/lib/NLDM/$library
      }
    }
  }
  foreach master [list $above_store_master $bank_master $regfile_master] {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# DESIGN
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {$kind ne "model"} {
  read_spef $::env(TIMING_SPEF)
}
set out [open $::env(TIMING_OUT) w]
puts $out "kind\t$kind\tcorner\t$corner"

proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

proc data_ports {} {
  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clocks} {
      lappend ports $port
    }
  }
  return $ports
}

proc port_slacks {out condition ports} {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set setup [worst max -from $port]
      set hold [worst min -from $port]
    } else {
      set setup [worst max -to $port]
      set hold [worst min -to $port]
    }
    puts $out "port\t$condition\t$name\t$direction\t$setup\t$hold"
  }
}

if {$kind eq "signoff"} {
  # SIGN-OFF CONSTRAINTS
  # The level's own constraints and derates, to hold this timing to the
  # sign-off report's worst slacks.
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  puts $out [format "worst\tsetup\t%.3f\thold\t%.3f" [worst_slack -max] [worst_slack -min]]
}

if {$kind eq "signoff" && $::env(TIMING_MODE) eq "func"} {
  # RESETS
  # Each reset port's latest arrival at a register, which sign-off bounds
  # without clock latency.
  foreach name $scan_asynchronous_inputs {
    set latest ""
    foreach end [find_timing_paths -from [get_ports $name] -to [all_registers -data_pins] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      }
    }
    if {$latest eq ""} {
      error "model timing: $name reaches no register"
    }
    puts $out [format "reset\t%s\t%.3f\t%s\t%.3f" $name {*}$latest]
  }

  # CROSSINGS
  # The register port's handshake and data cross between the clocks inside
  # the block, under the same bound.
  foreach {from to} [list regs.port.request* clk_core {regs.acknowledge_core* regs.read_hold*} clk_reg] {
    set ends [find_timing_paths -from [get_cells $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "model timing: no path from $from to $to"
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    puts $out [format "crossing\t%s\t%s\t%.3f\t%s\t%.3f" [join $from ,] $to $arrival \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
} elseif {$kind ne "signoff"} {
  # CHIP CONSTRAINTS
  set core_period $::env(TIMING_PERIOD)
  set input_transition $::env(TIMING_TRANSITION)
  set derated 0
  read_sdc $::env(TIMING_SDC)
  set ports [data_ports]
  port_slacks $out nominal $ports

  # A larger load on every output, inside the models' load tables. The timer
  # keeps each net's reduced parasitics from the first timing, so they are read
  # again for the new load.
  set_load $::env(TIMING_LARGE_LOAD) [all_outputs]
  if {$kind eq "flat"} {
    read_spef $::env(TIMING_SPEF)
  }
  port_slacks $out large [all_outputs]

  if {$kind eq "flat"} {
    # The constraints again, so back to the stated loads, with the sign-off
    # derates.
    set derated 1
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(TIMING_SPEF)
    port_slacks $out derated $ports

    # INPUT LOADS
    foreach port [all_inputs] {
      set name [get_full_name $port]
      sta::redirect_string_begin
      report_net -digits 5 $name
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "model timing: no capacitance reported for $name"
      }
      if {$high eq ""} {
        set high $low
      }
      puts $out "load\t$name\t$high"
    }
  }
}
puts $out end
close $out
