# setup endpoints under a slack limit at SS, by class of logic
source [file join [file dirname [info script]] config.tcl]
set in_db   [env_or IN_DB $build_dir/8_dpl.odb]
set spef    [env_or IN_SPEF ""]
set limit   [env_or CENSUS_LIMIT 0.0]
set report  [env_or OUT_REPORT $build_dir/census.txt]
set built   [expr {[string match {*[0-9]_cts.odb} $in_db] || [string match {*_grt.odb} $in_db] ||
                   [string match {*_drt.odb} $in_db] || [string match {*_eco.odb} $in_db] ||
                   [string match {*_fill.odb} $in_db]}]

define_corners SS
foreach lib [corner_libraries SS] {
    read_liberty -corner SS $lib
}
read_db $in_db
if {$built} {
    if {$spef ne ""} {
        read_spef $spef
    }
    set clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
} else {
    read_constraints
}
if {$spef eq ""} {
    estimate_parasitics -placement
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc is_ram {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    string match fake* [get_property [get_property $pin instance] ref_name]
}

# late clock arrival (ps) at the clock pin of a path's launching register, 0 at a port or with ideal clocks
proc launch_arrival {start} {
    if {!$::built || [get_property $start is_port]} {
        return 0.0
    }
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    return 0.0
}

# class of a path, from its start and end
proc path_class {start end} {
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ports
    }
    if {[is_ram $start] || [is_ram $end]} {
        return "RAM reads and writes"
    }
    set name [get_full_name $end]
    switch -glob -- $name {
        u_stats.* {
            if {[regexp {square|cross} $name]} {
                return "statistics squares and cross products"
            }
            return "statistics, other"
        }
        u_solver.* { return solver }
        u_dist.* - g_lane* { return "lane products and scaling" }
        u_blend.* { return blend }
    }
    return "control and crossings"
}

set classes {
    "statistics squares and cross products" "statistics, other" solver "lane products and scaling" blend
    "RAM reads and writes" ports "control and crossings"
}
set census [dict create]
foreach class $classes {
    dict set census $class [dict create count 0 worst {} ends {}]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
foreach path $paths {
    set start [$path startpoint]
    set end [$path endpoint]
    set class [path_class $start $end]
    set slack [ps [$path slack]]
    set points [$path points]
    # clock loss: launch arrival after the capture arrival, less the reconvergence credit; the data
    # path counts from the launch clock's arrival (a port's input delay included)
    set launch [launch_arrival $start]
    set data [expr {[ps [$path data_arrival_time]] - $launch}]
    set capture [ps [$path target_clk_delay]]
    set loss [expr {$launch - $capture - [ps [$path check_crpr]]}]
    # stages: cell outputs on the data path
    set stages 0
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr stages
        }
    }
    set entry [dict get $census $class]
    dict incr entry count
    if {[dict get $entry worst] eq ""} {
        dict set entry worst [list $slack $data $stages $loss [get_full_name $start] [get_full_name $end]]
    }
    set ends [dict get $entry ends]
    lappend ends [list $slack $data $stages $loss]
    dict set entry ends $ends
    dict set census $class $entry
}

set handle [open $report w]
foreach channel [list stdout $handle] {
    puts $channel "setup census at SS: [file tail $in_db][expr {$spef eq "" ? ", placement parasitics" : ", [file tail $spef]"}],\
 [expr {$built ? "propagated clocks" : "ideal clocks"}], endpoints under [format %.1f $limit] ps"
    puts $channel "times in ps; data, stages and clock loss of each class's worst path; mean of the class after the slash"
    puts $channel [format "%-40s %6s %8s %14s %10s %14s" class count worst data stages "clock loss"]
    set total 0
    foreach class $classes {
        set entry [dict get $census $class]
        set count [dict get $entry count]
        incr total $count
        if {!$count} {
            puts $channel [format "%-40s %6d %8s %14s %10s %14s" $class 0 - - - -]
            continue
        }
        lassign [dict get $entry worst] slack data stages loss
        set ends [dict get $entry ends]
        set mean_data [expr {[tcl::mathop::+ {*}[lmap e $ends { lindex $e 1 }]] / $count}]
        set mean_stages [expr {double([tcl::mathop::+ {*}[lmap e $ends { lindex $e 2 }]]) / $count}]
        set mean_loss [expr {[tcl::mathop::+ {*}[lmap e $ends { lindex $e 3 }]] / $count}]
        puts $channel [format "%-40s %6d %8.1f %6.1f/%-7.1f %4d/%-5.1f %6.1f/%-7.1f" $class $count $slack \
                           $data $mean_data $stages $mean_stages $loss $mean_loss]
    }
    puts $channel [format "%-40s %6d" total $total]
    puts $channel ""
    puts $channel "worst path of each class"
    foreach class $classes {
        set entry [dict get $census $class]
        if {[dict get $entry count]} {
            lassign [dict get $entry worst] slack data stages loss start end
            puts $channel [format "  %-40s %s -> %s" $class $start $end]
        }
    }
}
close $handle
