source [file join [file dirname [info script]] settings.tcl]

# SCAN ENABLE TIMING
# Times the paths that start at scan_en on a routed layout, with the given
# shift-mode constraints, the sign-off parasitics and one corner's libraries,
# and writes how many endpoints they reach, the worst setup and hold slack and
# the worst path of each.

set corner $::env(SCAN_TIMING_CORNER)
if {$corner ni {SS FF}} {
  error "scan enable timing: no corner named $corner"
}

# LIBRARIES
# The cell libraries go first, because the first library read sets the units.
# The sequential ones are copies whose clock gates pass every edge, since scan
# mode holds every gate's SE at 1 (see flow/handoff.mk).
foreach flavor $liberty_flavors {
  foreach group $liberty_groups {
    set library asap7sc7p5t_[string map [list _SS_ _${corner}_] [format $group $flavor]]
    if {[string match SEQ_* $group]} {
      read_liberty $::env(SCAN_TIMING_LIBERTY_DIR)/$library
    } else {
      read_liberty $platform_dir/lib/NLDM/$library
    }
  }
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $::env(SCAN_TIMING_NETLIST)
link_design occ
read_spef $::env(SCAN_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_TIMING_SDC)

set out [open $::env(SCAN_TIMING_OUT) w]
puts $out "corner\t$corner"
puts $out "sdc\t$::env(SCAN_TIMING_SDC)"
set port [get_ports scan_en]
if {[llength $port] != 1} {
  error "scan enable timing: no port scan_en"
}
puts $out "scan_flops\t[llength [get_cells -hierarchical -filter {ref_name =~ SDF*}]]"
foreach side {max min} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set worst_end ""
  set worst_clock ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $end endpoint]]
      set worst_clock [get_full_name [get_property $end endpoint_clock]]
    }
  }
  if {$worst eq ""} {
    puts $out "paths\t$side\t0\tnone\tnone\tnone"
  } else {
    puts $out [format "paths\t%s\t%d\t%.1f\t%s\t%s" $side [llength $ends] $worst $worst_end $worst_clock]
  }
  # The report as the timer prints it, "No paths found." where there is none.
  sta::redirect_string_begin
  report_checks -from $port -path_delay $side -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  puts $out "report\t$side"
  puts $out [string trimright $text]
  puts $out "end_report\t$side"
}
puts $out end
close $out
