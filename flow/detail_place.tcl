source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/7_stitch.odb]
set out_db [env_or OUT_DB $build_dir/8_dpl.odb]

read_libraries
read_db $in_db
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# legal sites, then the timing that the scan inputs and legalization took back
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 \
    > $build_dir/8_dpl_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/8_dpl_hold.rpt

check_supplies
check_macros
check_constraints
write_db $out_db
write_def [file rootname $out_db].def
