source [file join [file dirname [info script]] common.tcl]

# The views are written from the sign-off's constraints. The layout leaves
# scan_en free under a setup false path that sign-off never times, so the
# setting is dropped here whatever the caller passes.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# CORNERS
# A timing model is written one corner a session: with both loaded, the fast
# model would take the slow clock-to-output and hide hold misses at the top.
# A mode's SDC is written with both loaded, so that each reference pin is the
# register nearest the mean clock arrival at both corners.
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
  set view_scenes [list $slow_scene $fast_scene]
} else {
  set view_mode ""
  set view_scenes [list $::env(VIEW_SCENE)]
}
foreach scene $view_scenes {
  if {$scene ni [list $slow_scene $fast_scene]} {
    error "views: no corner named $scene"
  }
}

# The model takes its nominal voltage and temperature from the last library of
# its scene, so the SRAMs' typical views, which serve both corners, go first.
set shared_libraries {}
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set slow [get_property $library filename]
  set fast [string map $fast_library_map $slow]
  if {$fast eq $slow} {
    lappend shared_libraries $slow
    continue
  }
  lappend slow_libraries $slow
  lappend fast_libraries $fast
  if {$fast_scene in $view_scenes} {
    read_liberty $fast
  }
}
foreach scene $view_scenes {
  if {$scene eq $slow_scene} {
    define_scene $scene -liberty [concat $shared_libraries $slow_libraries]
  } else {
    define_scene $scene -liberty [concat $shared_libraries $fast_libraries]
  }
}
suppress_message STA 1122

# DESIGN
# The parasitics go in ahead of the constraints, because the port delays take
# their reference pin from the clock arrivals as the SDC is read.
read_db $results_dir/9_final.odb
read_spef $results_dir/final.spef
set ::clock_tree_built 1

if {$view_mode ne ""} {
  # MODE CONSTRAINTS
  read_constraints
  set sdc_file $views_dir/${design_name}_$view_mode.sdc
  write_sdc -digits 4 $sdc_file

  # With both corners loaded the writer names the slow library in every
  # set_driving_cell, and a session that has only the fast libraries stops
  # there, so the name is taken out.
  set file [open $sdc_file]
  set text [regsub -all -line {^set_driving_cell -library \S+} [read $file] set_driving_cell]
  close $file
  if {[regexp -line {^\s*source\s} $text]} {
    error "views: $sdc_file sources another file"
  }
  set file [open $sdc_file w]
  puts -nonewline $file $text
  close $file
} else {
  # TIMING MODEL
  # The model would count the driving cell of the clock port into every arc,
  # so it is written from a copy of the constraints without set_driving_cell.
  set view_scene [lindex $view_scenes 0]
  set sdc_dir $views_dir/constraints_$view_scene
  file mkdir $sdc_dir
  foreach path [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set file [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
    close $file
    set file [open $sdc_dir/[file tail $path] w]
    puts -nonewline $file [join $lines "\n"]
    close $file
  }
  set ::env(SDC_FILE) $sdc_dir/[file tail $::env(SDC_FILE)]
  read_constraints

  # The port delays asked the timer for clock arrivals, after which it keeps
  # each net's reduced model and a load set later is timed wrongly until the
  # parasitics are read again.
  read_spef $results_dir/final.spef
  write_timing_model -library_name ${design_name}_$view_scene -cell_name $design_name \
    $views_dir/${design_name}_$view_scene.lib

  # CORNER-FREE VIEWS
  # These are the same at every corner and are written in the slow session.
  # A copy keeps its source's date, which would leave it older than the
  # stage's sums and rerun the views at every make, so it is dated now.
  if {$view_scene eq $slow_scene} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    foreach {from to} [list final.v $design_name.v final.spef $design_name.spef] {
      file copy -force $results_dir/$from $views_dir/$to
      file mtime $views_dir/$to [clock seconds]
    }
  }
}
