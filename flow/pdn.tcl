source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/2_2_scan_swap.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 are the block's supply pins. M7 only carries the grid from the
# M5 and M6 straps up to them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# EXTRA STRAPS
# A grade can add straps between the regular ones of a layer, across the whole
# core or, with a count, in a band that starts at the offset.
if {[info exists extra_straps]} {
  foreach {layer strap} $extra_straps {
    lassign $strap width spacing pitch offset count
    set band {}
    if {$count > 0} {
      set band [list -number_of_straps $count]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$band
  }
}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The SRAMs bring their supplies as horizontal M4 stripes, which the M5 straps
# of the core grid cross.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells [list $above_store_master $bank_master $regfile_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECKS
# M8 and M9 have no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
global_connect
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn -def
