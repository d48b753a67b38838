source [file join [file dirname [info script]] common.tcl]

# The views are written from the sign-off's constraints. The layout leaves
# scan_en free in the functional constraints under a setup false path, which
# sign-off's constraints do not have, so the setting is dropped here whatever
# the caller passes.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# CORNERS
# A timing model is written one corner a session: with both loaded, the fast
# model would take the slow clock-to-output and hide hold misses at the top.
# A mode's SDC is written with both loaded, so that each reference pin is the
# register nearest the mean clock arrival at both corners. The abstract needs
# no timing.
if {[info exists ::env(VIEW_MODE)]} {
  set view_kind mode
  set view_mode $::env(VIEW_MODE)
  set view_scenes [list $slow_scene $fast_scene]
} elseif {[info exists ::env(VIEW_SCENE)]} {
  set view_kind model
  set view_scenes [list $::env(VIEW_SCENE)]
} else {
  set view_kind abstract
  set view_scenes [list $slow_scene]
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
# their reference pin from the clock arrivals as the SDC is read. A model is
# timed with the parasitics that sign-off extracted.
read_db $results_dir/9_final.odb
set spef_file $results_dir/final.spef
if {$view_kind eq "model"} {
  set spef_file $::env(VIEW_SPEF)
}
read_spef $spef_file
set ::clock_tree_built 1
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
  source $::env(TIMER_SETUP)
}

if {$view_kind eq "mode"} {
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
} elseif {$view_kind eq "model"} {
  # TIMING MODEL
  # The model would count the driving cell of the clock port into every arc,
  # and it has no input-transition tables, so it is written from a copy of the
  # constraints that drives every input at the one stated transition instead.
  # The writer would put the derates into the input checks but not into the
  # clock-to-output arcs, so the copy has none and the chip adds the margin.
  set view_scene [lindex $view_scenes 0]
  set sdc_dir $views_dir/constraints_$view_scene
  file mkdir $sdc_dir
  foreach path [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        set line "set_input_transition $::env(VIEW_TRANSITION) \[all_inputs\]"
      } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
        continue
      }
      lappend lines $line
    }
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
  read_spef $spef_file
  write_timing_model -library_name ${design_name}_$view_scene -cell_name $design_name \
    $views_dir/${design_name}_$view_scene.lib
} else {
  # ABSTRACT AND NETLIST
  # A copy keeps its source's date, which would leave it older than the
  # stage's sums and rerun the views at every make, so it is dated now.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  file copy -force $results_dir/final.v $views_dir/$design_name.v
  file mtime $views_dir/$design_name.v [clock seconds]
}
