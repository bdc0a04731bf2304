source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/10_grt.odb]
set out_db [env_or OUT_DB $build_dir/11_drt.odb]

set_thread_count $route_threads

read_corner_libraries $repair_corners
read_db $in_db
read_built_constraints

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build_dir/11_drt_drc.rpt -verbose 1

check_wiring

check_supplies
check_macros
write_db $out_db
