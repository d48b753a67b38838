source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavor $cell_lef_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master [list $above_store_master $bank_master $regfile_master] {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)
exit
