source [file join [file dirname [info script]] config.tcl]
set in_def   [env_or IN_DEF $build_dir/13_fill.def]
set spef_out [env_or OUT_SPEF $build_dir/13_fill_rcx.spef]

# the cell libraries set the units of the kit's RC script
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_def $in_def

# The technology LEF gives the cuts no resistance, so the kit's values are set before extraction,
# as sign-off sets them.
source $rc_script
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_out
