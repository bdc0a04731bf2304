source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/9_cts.odb]
set out_db [env_or OUT_DB $build_dir/10_grt.odb]

read_corner_libraries $repair_corners
read_db $in_db
read_built_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The template RAM's M4 pins stand 24 nm from its own M4 supply straps, and a via dropped onto
# a pin from M5 leaves metal against them. A via blockage along that edge has the router reach
# each pin on M4 from the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via_layer [[ord::get_db_tech] findLayer $pin_edge_via]
lassign $pin_edge_keepout keepout_west keepout_east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $template_ram} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $via_layer [expr {[$box xMin] - round($keepout_west * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round($keepout_east * $dbu)}] [$box yMax]
}

# global route, judged here for overflow and timing before any detailed routing
global_route -congestion_report_file $build_dir/10_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_built_constraints 1
report_slacks $repair_corners

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_grt_congestion.rpt
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_clock_skew -hold
report_slacks $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 \
    > $build_dir/10_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $build_dir/10_grt_hold.rpt

check_supplies
check_macros
write_db $out_db
