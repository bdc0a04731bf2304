source [file join [file dirname [info script]] config.tcl]
set def_file   [env_or DEF $build_dir/8_dpl.def]
set image_file [env_or IMAGE $build_dir/layout.png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_def $def_file

# cells, macros and pins; the grid and the wires would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $image_file
