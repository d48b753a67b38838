source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/2_1_floorplan.odb
read_constraints

# FLOPS TO SCAN TWINS
# The twin has two pins more than the flop, so each flop is rebuilt under its
# own name with the same nets on D, CLK and QN.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  puts "flops without a scan twin: [join $missing {, }]"
  error "scan: [llength $missing] flops have no scan twin"
}
puts "scan: $swapped flops replaced by scan flops"

save_stage 2_2_scan_swap -def
