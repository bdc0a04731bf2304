source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/5_slice.odb]
set out_db [env_or OUT_DB $build_dir/6_gpl.odb]

read_libraries
read_db $in_db
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# placement around the scripted slice registers, which stay where they are
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
report_design_area
report_worst_slack -max
report_tns

check_supplies
check_macros
check_constraints
write_db $out_db
