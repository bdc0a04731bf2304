source [file join [file dirname [info script]] config.tcl]
set def_file   [env_or DEF $build_dir/8_dpl.def]
set image_file [env_or IMAGE $build_dir/layout.png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_def $def_file

# the placed picture hides every layer, so that the cells show; the routed one keeps the signal layers
set hidden_layers [env_or HIDE_LAYERS {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
set options {}
foreach layer $hidden_layers {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [env_or RESOLUTION 0.25] {*}$options $image_file
