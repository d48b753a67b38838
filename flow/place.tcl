source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/4_2_scan_stitch.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# TIE CELLS
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      repair_tie_fanout -separation $tie_separation [$master getName]/[$mterm getName]
    }
  }
}

# DESIGN REPAIR
# This also builds the buffer tree of scan_en, which reaches every scan flop.
repair_design

# CASE-ANALYSIS PORTS
# The repair leaves the nets behind a port under case analysis as they are,
# since they never switch in the mode, while sign-off judges their slew as
# drawn. The listed ports are freed for one more repair.
if {[llength $repair_case_ports] > 0} {
  unset_case_analysis [get_ports $repair_case_ports]
  repair_design
  read_constraints
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

# REPORTS
set report_file $reports_dir/5_place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area > $report_file
report_worst_slack -max -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

save_stage 5_place -def
