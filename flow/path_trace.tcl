source [file join [file dirname [info script]] config.tcl]
set in_db      [env_or IN_DB $build_dir/12_eco.odb]
set spef       [env_or IN_SPEF $build_dir/12_eco.spef]
set corner     [env_or TRACE_CORNER SS]
set path_count [env_or TRACE_PATHS 3]
set endpoints  [env_or TRACE_ENDPOINTS ""]
set report     [env_or OUT_REPORT $build_dir/path_trace.txt]

define_corners $corner
foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
}
read_db $in_db
read_spef $spef

# The constraints are read after the parasitics, as sign-off reads them, so that the port budgets
# take the same reference register. The scan enable stays held by the functional constraints.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane columns and the control field
set columns {}
set handle [open $geometry_file]
foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
        lane    { lappend columns [lrange $line 1 3] }
        control { set control_x [lindex $line 1] }
    }
}
close $handle

# registers with a scripted site, by lane
set slice_lane [dict create]
set handle [open $slice_sites_file]
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [llength $line] < 4} continue
    dict set slice_lane [lindex $line 0] [lindex $line 1]
}
close $handle

proc field_of {x} {
    if {$x >= $::control_x} {
        return "control field"
    }
    foreach column $::columns {
        lassign $column lane low high
        if {$x >= $low && $x < $high} {
            return "lane $lane"
        }
    }
    return "outside the columns"
}

proc plain {name} {
    string map {\\ ""} $name
}

proc pin_xy {pin} {
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# origin of a cell, from the names that the repairs give the cells they add
proc cell_origin {name} {
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return port
    }
    if {[regexp {^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gate)[0-9]*} $name]} {
        return repair
    }
    return logic
}

# clock drivers from a register's clock pin up to the clock port
proc clock_drivers {iterm} {
    set drivers {}
    while {$iterm ne "NULL"} {
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend drivers [plain [$inst getName]]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
    }
    return $drivers
}

# name, master, place and clock pin of a path's start or end
proc terminal {pin} {
    lassign [pin_xy $pin] x y
    if {[get_property $pin is_port]} {
        return [list [get_full_name $pin] port $x $y "port" "" "NULL" {}]
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [$db_inst getLocation] x y
    set x [expr {double($x) / $::dbu}]
    set y [expr {double($y) / $::dbu}]
    set clock_pin "NULL"
    foreach candidate [get_pins -of_objects $inst] {
        if {[get_property $candidate is_register_clock]} {
            set clock_pin $candidate
        }
    }
    set drivers {}
    if {$clock_pin ne "NULL"} {
        set drivers [clock_drivers [sta::sta_to_db_pin $clock_pin]]
    }
    set site ""
    if {[dict exists $::slice_lane $name]} {
        set site "slice site of lane [dict get $::slice_lane $name]"
    }
    list $name [get_property $inst ref_name] $x $y [field_of $x] $site $clock_pin $drivers
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc trace_path {rank end} {
    set lines {}
    lassign [terminal [$end startpoint]] start start_master start_x start_y start_field start_site start_clock start_drivers
    lassign [terminal [$end endpoint]] finish end_master end_x end_y end_field end_site end_clock end_drivers
    set slack [ps [$end slack]]
    lappend lines [format "path %s: slack %.1f ps, group %s, %s" $rank $slack [$end path_group_name] [get_full_name [$end endpoint]]]
    foreach {role name master x y field site} [list start $start $start_master $start_x $start_y $start_field $start_site \
                                                   end $finish $end_master $end_x $end_y $end_field $end_site] {
        lappend lines [format "  %-6s %s (%s) at %.3f %.3f um, %s%s" $role $name $master $x $y $field \
                           [expr {$site eq "" ? "" : ", $site"}]]
    }

    # clock arrivals at the two registers
    set points [$end points]
    set data_start [ps [[lindex $points 0] arrival]]
    set launch ""
    if {$start_clock ne "NULL"} {
        set launch [get_property $start_clock arrival_max_rise]
        set data_start $launch
    }
    set capture [ps [$end target_clk_delay]]
    set crpr [ps [$end check_crpr]]
    set common ""
    foreach driver $start_drivers {
        if {$driver in $end_drivers} {
            set common $driver
            break
        }
    }
    if {$launch eq ""} {
        lappend lines [format "  clock  launch from a port, capture %.1f ps" $capture]
    } else {
        lappend lines [format "  clock  launch %.1f ps, capture %.1f ps, launch after capture by %.1f ps, reconvergence credit %.1f ps" \
                           $launch $capture [expr {$launch - $capture}] $crpr]
    }
    if {$common ne ""} {
        set launch_branch [lrange $start_drivers 0 [lsearch -exact $start_drivers $common]-1]
        set capture_branch [lrange $end_drivers 0 [lsearch -exact $end_drivers $common]-1]
        lappend lines [format "         branches part below %s, launch through %d drivers (%s), capture through %d (%s)" \
                           $common [llength $launch_branch] [join $launch_branch " "] \
                           [llength $capture_branch] [join $capture_branch " "]]
    }
    if {[$end is_check]} {
        set uncertainty [ps [expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end data_required_time]}]]
        lappend lines [format "         setup %.1f ps, uncertainty %.1f ps" [ps [$end margin]] $uncertainty]
    } elseif {[$end is_output_delay]} {
        lappend lines [format "         output delay %.1f ps" [ps [$end margin]]]
    }

    # stages of the data path
    set cells {}
    set wires {}
    set added {}
    set length 0.0
    set previous_time $data_start
    set previous_pin ""
    if {$launch eq ""} {
        set previous_pin [[lindex $points 0] pin]
        set points [lrange $points 1 end]
    }
    foreach point $points {
        set pin [$point pin]
        set time [ps [$point arrival]]
        set delay [expr {$time - $previous_time}]
        if {$previous_pin eq "" || [$pin instance] eq [$previous_pin instance]} {
            set inst [get_property $pin instance]
            set name [get_full_name $inst]
            lappend cells [list $delay $name [get_property $inst ref_name]]
            if {[cell_origin $name] ne "logic"} {
                lappend added [list [cell_origin $name] $name [get_property $inst ref_name] $delay]
            }
        } else {
            lassign [pin_xy $previous_pin] x0 y0
            lassign [pin_xy $pin] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set length [expr {$length + $hop}]
            lappend wires [list $delay [get_full_name [get_nets -of_objects $pin]] $hop]
        }
        set previous_time $time
        set previous_pin $pin
    }
    set cell_delay [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]]
    set wire_delay [tcl::mathop::+ 0.0 {*}[lmap wire $wires { lindex $wire 0 }]]
    lappend lines [format "  data   %.1f ps: cells %.1f ps in %d stages, wires %.1f ps in %d nets" \
                       [expr {$cell_delay + $wire_delay}] $cell_delay [llength $cells] $wire_delay [llength $wires]]
    lappend lines [format "  length %.1f um along the nets, %.1f um from start to end" \
                       $length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]

    set hold [lsearch -all -inline -index 0 $added hold]
    set repair [lsearch -all -inline -index 0 $added repair]
    set port [lsearch -all -inline -index 0 $added port]
    set added_delay [tcl::mathop::+ 0.0 {*}[lmap cell $added { lindex $cell 3 }]]
    lappend lines [format "  added  %d hold, %d repair and %d port buffers, %.1f ps%s" \
                       [llength $hold] [llength $repair] [llength $port] $added_delay \
                       [expr {[llength $added] ? ": [join [lmap cell $added { format {%s %s %.1f} {*}[lrange $cell 1 3] }] {, }]" : ""}]]

    set slowest [lrange [lsort -real -decreasing -index 0 $cells] 0 2]
    lappend lines "  slowest cells [join [lmap cell $slowest { format {%s %s %.1f} [lindex $cell 1] [lindex $cell 2] [lindex $cell 0] }] {, }]"
    set slowest [lrange [lsort -real -decreasing -index 0 $wires] 0 2]
    lappend lines "  slowest wires [join [lmap wire $slowest { format {%s %.1f ps %.1f um} [lindex $wire 1] [lindex $wire 0] [lindex $wire 2] }] {, }]"

    set row [format "%-5s %6.1f %6s %7.1f %5.1f %6.1f %5.1f %6d %4d %6d %6.1f %5.1f  %-13s %-13s %s" \
                 $rank $slack [expr {$launch eq "" ? "port" : [format %.1f $launch]}] $capture $crpr \
                 $cell_delay $wire_delay [llength $cells] [llength $hold] [llength $repair] $length \
                 [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}] $start_field $end_field [get_full_name [$end endpoint]]]
    list $lines $row
}

set ends [lrange [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] \
              0 [expr {$path_count - 1}]]
if {![llength $ends]} {
    error "no setup path found"
}
set traced {}
set rank 0
foreach end $ends {
    lappend traced [trace_path [incr rank] $end]
}
foreach pin $endpoints {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    set end [find_timing_paths -path_delay max -to $object -endpoint_path_count 1]
    if {![llength $end]} {
        error "no setup path ends at $pin"
    }
    lappend traced [trace_path named $end]
}

set handle [open $report w]
foreach channel [list stdout $handle] {
    puts $channel "setup paths at $corner: [file tail $in_db] with [file tail $spef], constraints $sdc_func"
    puts $channel ""
    foreach entry $traced {
        puts $channel [join [lindex $entry 0] \n]
        puts $channel ""
    }
    puts $channel "times in ps, lengths in um"
    puts $channel [format "%-5s %6s %6s %7s %5s %6s %5s %6s %4s %6s %6s %5s  %-13s %-13s %s" \
                       path slack launch capture crpr cells wires stages hold repair length span start end endpoint]
    foreach entry $traced {
        puts $channel [lindex $entry 1]
    }
}
close $handle
