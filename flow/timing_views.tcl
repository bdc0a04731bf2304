source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/13_fill.odb]
set corner [env_or VIEW_CORNER SS]
set spef_file $build_dir/${design}_$corner.spef

read_corner_libraries [list $corner]
read_db $in_db

# parasitics, one file a corner for both clocks
if {[env_or VIEW_PART liberty] eq "parasitics"} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    exit 0
}

# Liberty of one clock, named by it
set clock [env_or VIEW_CLOCK ""]
if {$clock eq ""} {
    error "no VIEW_CLOCK for the Liberty view"
}

# The view's arcs must not include a driver on the clock port, which the integrating design
# brings itself, so the constraints are read without their set_driving_cell lines.
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
set view_sdc $build_dir/${design}_${clock}_view_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

read_spef $spef_file

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_${clock}_$corner $build_dir/${design}_${clock}_$corner.lib
