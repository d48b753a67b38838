source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavor $cell_lef_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution 0.1
set die_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

save_image -area $die_box -resolution $resolution -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)

# MARKED CELLS
# The picture is drawn without a GUI session, where nothing can be selected, so
# the marks go into a list of circles in picture pixels for the image tool.
proc pixel {x y} {
  return [list [expr {($x / double($::dbu) - [lindex $::die_box 0]) / $::resolution}] \
    [expr {([lindex $::die_box 3] - $y / double($::dbu)) / $::resolution}]]
}

if {[info exists ::env(PICTURE_MARKS)]} {
  set patterns {}
  if {[info exists ::env(PICTURE_MARK)]} {
    set patterns $::env(PICTURE_MARK)
  }
  if {[info exists ::env(PICTURE_MARK_FILE)]} {
    set file [open $::env(PICTURE_MARK_FILE)]
    set patterns [concat $patterns [split [string trim [read $file]]]]
    close $file
  }
  set radius [expr {2.0 / $resolution}]
  set marks [open $::env(PICTURE_MARKS) w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - [lindex $die_box 0]) / $resolution}]
        set y [expr {([lindex $die_box 3] - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
        puts $marks [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + $radius}] $y]
        incr count
        break
      }
    }
  }
  close $marks
  puts "picture: $count cells marked"
}

# MARKED WIRES
# Each listed wire box, in database units, becomes a rectangle of at least one
# pixel.
if {[info exists ::env(PICTURE_WIRE_MARKS)]} {
  set marks [open $::env(PICTURE_WIRE_MARKS) w]
  set file [open $::env(PICTURE_WIRES)]
  set count 0
  foreach line [split [string trim [read $file]] \n] {
    lassign $line x_min y_min x_max y_max
    lassign [pixel $x_min $y_max] left top
    lassign [pixel $x_max $y_min] right bottom
    puts $marks [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top [expr {max($right, $left + 1)}] \
      [expr {max($bottom, $top + 1)}]]
    incr count
  }
  close $file
  close $marks
  puts "picture: $count wires marked"
}
exit
