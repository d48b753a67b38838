source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
set view_scene $::env(VIEW_SCENE)
if {$view_scene eq $fast_scene} {
  set fast_libraries {}
  foreach library [get_libs *] {
    set slow [get_property $library filename]
    set fast [string map $fast_library_map $slow]
    lappend fast_libraries $fast
    if {$fast ne $slow} {
      read_liberty $fast
    }
  }
  define_scene $fast_scene -liberty $fast_libraries
} elseif {$view_scene ne $slow_scene} {
  error "views: no corner named $view_scene"
}
suppress_message STA 1122

read_db $results_dir/9_final.odb
set views_dir $results_dir/views
file mkdir $views_dir

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the constraints without
# set_driving_cell.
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
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(SDC_FILE)]
read_spef $results_dir/final.spef

# TIMING MODEL
write_timing_model -library_name ${design_name}_$view_scene -cell_name $design_name $views_dir/${design_name}_$view_scene.lib

# CORNER-FREE VIEWS
# These are the same at every corner and are written in the slow session.
if {$view_scene eq $slow_scene} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  file copy -force $results_dir/final.v $views_dir/$design_name.v
  file copy -force $results_dir/final.spef $views_dir/$design_name.spef
  file copy -force $results_dir/final.sdc $views_dir/$design_name.sdc
}
