source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# LIBRARIES
read_lef $tech_lef
foreach flavor $cell_lef_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavor $liberty_flavors {
  foreach group $liberty_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Every warning from the SDC reader fails the stage, because an object that
# matches nothing only gives a warning and would silently drop a constraint.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints: the SDC reader reported problems"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "constraints: check_setup is not clean"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "power: $open supply pins are not connected"
  }
}

proc save_stage {name args} {
  write_db $::results_dir/$name.odb
  if {"-def" in $args} {
    write_def $::results_dir/$name.def
  }
  if {"-verilog" in $args} {
    write_verilog $::results_dir/$name.v
  }
}

proc scan_twin {master_name} {
  if {![regsub $::scan_flop_pattern $master_name $::scan_twin_replacement twin]} {
    return ""
  }
  return $twin
}
