source [file join [file dirname [info script]] settings.tcl]

# DROP-IN TIMING
# Flat timing of a handed netlist with its handed SPEF at one corner, under
# the chip's port constraints (flow/chip_ports.sdc) with the sign-off derates
# and clock uncertainty. The chip's registers on the far side of each port are
# clocked first at this block's own mean register clock arrival, as the port
# budgets assume, and then at the arrival of the base that the level replaces,
# as a chip built around that base keeps them. For each port group: the worst
# setup and hold slack both ways.
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
  error "drop-in timing: no corner named $corner"
}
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
read_verilog $::env(TIMING_NETLIST)
link_design $design_name
read_spef $::env(TIMING_SPEF)

set core_period $::env(TIMING_PERIOD)
set input_transition $::env(TIMING_TRANSITION)
set derated 1
set margins 1
set core_arrival 0
set reg_arrival 0
read_sdc $::env(TIMING_SDC)

# The block's own mean arrival at its registers, as sign-off counts the port
# budgets from it.
source /opt/signoff/sdc.tcl
set own [dict create clk_core [expr {[mean_clock_arrival clk_core]}] clk_reg [expr {[mean_clock_arrival clk_reg]}]]
if {[dict get $own clk_core] <= 0 || [dict get $own clk_reg] <= 0} {
  error "drop-in timing: no clock arrival at the registers"
}
set base $own
if {$::env(TIMING_BASE) ne ""} {
  set base [dict create]
  set file [open $::env(TIMING_BASE)]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "arrival"} {
      dict set base [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $file
  if {[dict size $base] != 2} {
    error "drop-in timing: no base arrivals in $::env(TIMING_BASE)"
  }
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner\t$corner"
foreach clock {clk_core clk_reg} {
  puts $out [format "arrival\t%s\t%.2f\t%.2f" $clock [dict get $own $clock] [dict get $base $clock]]
}

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "drop-in timing: no path for [join $args]"
  }
  return [format %.1f $worst]
}

set groups {
  stream_inputs  -from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
  s_axis_tready  -to   {s_axis_tready}
  label_outputs  -to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}
  m_axis_tready  -from {m_axis_tready}
  reg_inputs     -from {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_outputs    -to   {reg_ack reg_rdata[*]}
  scan_inputs    -from {scan_in[*]}
  scan_outputs   -to   {scan_out[*]}
}
set results [dict create]
foreach side {own base} {
  set core_arrival [dict get [set $side] clk_core]
  set reg_arrival [dict get [set $side] clk_reg]
  read_sdc $::env(TIMING_SDC)
  foreach {group direction ports} $groups {
    set objects [get_ports $ports]
    dict set results $group $side [list [worst max $direction $objects] [worst min $direction $objects]]
  }
}
foreach {group direction ports} $groups {
  puts $out "group\t$group\t[join [dict get $results $group own] \t]\t[join [dict get $results $group base] \t]"
}
puts $out end
close $out
