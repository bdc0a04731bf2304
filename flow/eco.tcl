source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/11_drt.odb]
set out_db [env_or OUT_DB $build_dir/12_eco.odb]

set_thread_count $route_threads

read_corner_libraries $repair_corners
read_db $in_db
read_built_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set spef_file $build_dir/12_eco.spef

proc extract {} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $::spef_file
    read_spef $::spef_file
    read_built_constraints 1
}

proc count_lines {text pattern} {
    llength [regexp -all -line -inline $pattern $text]
}

# misses left on the routed design, hold under the repair margin among them
proc misses {} {
    tee -variable slack { report_worst_slack -max }
    regexp {worst slack max (\S+)} $slack -> setup
    tee -variable slack { report_worst_slack -min }
    regexp {worst slack min (\S+)} $slack -> hold
    tee -variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set electrical [count_lines $limits {\(VIOLATED\)}]
    tee -variable route { detailed_route -check_only }
    set markers 0
    regexp {Number of violations = (\d+)} $route -> markers
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit misses, %d routing markers" \
        $setup $hold $electrical $markers]
    expr {$setup < 0 || $hold < $::hold_margin || $electrical > 0 || $markers > 0}
}

# cell places and net connections, to find the nets that a repair touched
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state inst [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        dict set state net [$net getName] $pins
    }
    return $state
}

proc touched_nets {before} {
    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $before inst $name] && [dict get $before inst $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
            dict set touched $name $net
        }
    }
    dict values $touched
}

extract
report_slacks $repair_corners

# A round repairs on the extracted wires, legalizes, and reroutes only the nets whose cells
# moved, changed or were added.
set round 0
while {[misses] && $round < $eco_rounds} {
    incr round
    puts "eco: round $round"
    set before [snapshot]

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
    repair_hold
    detailed_placement
    set nets [touched_nets $before]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $nets] nets to route again"
    global_route -end_incremental

    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $build_dir/12_eco_drc.rpt -verbose 1
    global_connect
    extract
}

check_placement -verbose
check_wiring

# reports
report_design_area
report_clock_skew
report_clock_skew -hold
report_slacks $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 \
    > $build_dir/12_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $build_dir/12_eco_hold.rpt

check_supplies
check_macros
write_db $out_db
