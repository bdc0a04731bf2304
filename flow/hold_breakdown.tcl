source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/12_eco.odb]
set spef   [env_or IN_SPEF $build_dir/12_eco.spef]
set report [env_or OUT_REPORT $build_dir/hold_breakdown.txt]
set corners {SS TT FF}

read_corner_libraries $corners
read_db $in_db
read_built_constraints
foreach corner $corners {
    if {$corner ni $repair_corners} {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    }
}
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_built_constraints 1

set block [ord::get_db_block]
set scenes [concat $corners [lmap corner $corners { string cat shift_ $corner }]]

# worst hold path into every endpoint, for each scene
set worst [dict create]
set least_of [dict create]
foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set end [get_full_name [$path endpoint]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $least_of $scene] || $slack < [dict get $least_of $scene]} {
            dict set least_of $scene $slack
        }
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            set start [$path startpoint]
            if {[get_property $start is_port]} {
                set kind port
            } elseif {[string match fake* [get_property [get_property $start instance] ref_name]]} {
                set kind RAM
            } else {
                set kind register
            }
            dict set worst $end [list $slack $scene $kind]
        }
    }
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# endpoints behind a hold buffer, through any further buffers
proc buffer_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_buffer $sink]} {
                lappend nets [[$sink findITerm Y] getNet]
                continue
            }
            set name [string map {\\ ""} [$sink getName]]
            lappend sinks [list [$sink getMaster] "$name/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

proc endpoint_class {master pin start} {
    if {$master eq "port"} {
        return "output port"
    }
    if {[$master isBlock]} {
        return "RAM input pin"
    }
    if {[string match */SI $pin]} {
        return "scan input"
    }
    if {$start eq "port"} {
        return "port register"
    }
    if {$start eq "RAM"} {
        return "RAM read data"
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate enable"
    }
    return "register to register"
}

set classes {"scan input" "RAM input pin" "port register" "RAM read data" "output port" "clock gate enable" "register to register"}
set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set class ""
    set scene "none"
    set least ""
    foreach sink [buffer_sinks $inst] {
        lassign $sink sink_master pin
        if {![dict exists $worst $pin]} continue
        lassign [dict get $worst $pin] slack pin_scene start
        # a buffer that serves several endpoints counts for the one with the least slack
        if {$least eq "" || $slack < $least} {
            set least $slack
            set scene $pin_scene
            set class [endpoint_class $sink_master $pin $start]
        }
    }
    # a buffer ahead of logic counts for the worst endpoint that its output reaches
    if {$class eq ""} {
        set class "no timed endpoint"
        foreach path [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/Y"]] {
            set end [get_full_name [$path endpoint]]
            if {![dict exists $worst $end]} continue
            lassign [dict get $worst $end] least scene start
            set end_inst [get_property [$path endpoint] instance]
            if {[get_property [$path endpoint] is_port]} {
                set end_master port
            } else {
                set end_master [[ord::get_db] findMaster [get_property $end_inst ref_name]]
            }
            set class [endpoint_class $end_master $end $start]
        }
    }
    dict incr counts [list $class $scene]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
    incr total
    set total_area [expr {$total_area + $area}]
}

set handle [open $report w]
foreach channel [list stdout $handle] {
    puts $channel [format "%-22s %8s %10s   %s" class buffers "area um2" "buffers by the scene of least hold slack"]
    foreach class [concat $classes [list "no timed endpoint"]] {
        set by_scene {}
        set count 0
        foreach scene [concat $scenes none] {
            set key [list $class $scene]
            if {![dict exists $counts $key]} continue
            lappend by_scene "$scene [dict get $counts $key]"
            incr count [dict get $counts $key]
        }
        if {$count == 0} continue
        puts $channel [format "%-22s %8d %10.1f   %s" $class $count [dict get $areas $class] [join $by_scene ", "]]
    }
    puts $channel [format "%-22s %8d %10.1f" total $total $total_area]
}

# placed cells by origin, from the names that each stage gives its cells
set census [dict create]
set census_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind "RAM macros"
    } elseif {[string match TAP* [$master getName]]} {
        set kind "tap cells"
    } elseif {[string match FILLER* [$master getName]]} {
        continue
    } elseif {[regexp {^spare_c[0-9]+_tie$} [$inst getName]]} {
        set kind "spare tie cells"
    } elseif {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
        set kind "spare cells"
    } elseif {[regexp {^clkbuf_} [$inst getName]]} {
        set kind "clock tree buffers"
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set kind "hold buffers"
    } elseif {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set kind "port buffers"
    } elseif {[regexp {^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gate)[0-9]*} [$inst getName]]} {
        set kind "repair buffers"
    } else {
        set kind "logic cells"
    }
    dict incr census $kind
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    dict set census_area $kind [expr {[dict exists $census_area $kind] ? [dict get $census_area $kind] + $area : $area}]
}

# leakage of the spares at TT, with every input at its tied value
set spares [get_cells -quiet spare_c*]
set spare_leakage 0.0
set reported 0
if {[llength $spares]} {
    tee -variable power_log [list report_power -scene TT -instances $spares -digits 9]
    foreach line [split $power_log \n] {
        set number {([-0-9.]+e[-+][0-9]+)}
        if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(spare_\\S+)\\s*\$" $line -> internal switching leakage total name]} {
            set spare_leakage [expr {$spare_leakage + $leakage}]
            incr reported
        }
    }
    if {$reported != [llength $spares]} {
        error "report_power gave $reported of [llength $spares] spares"
    }
}
foreach channel [list stdout $handle] {
    puts $channel ""
    puts $channel [format "%-22s %8s %10s" cells count "area um2"]
    dict for {kind count} $census {
        puts $channel [format "%-22s %8d %10.1f" $kind $count [dict get $census_area $kind]]
    }
    puts $channel [format "%-22s %8d" "placed cells" [tcl::mathop::+ {*}[dict values $census]]]
    puts $channel [format "spare leakage at TT     %8.2f uW" [expr {$spare_leakage * 1e6}]]
}
close $handle

# least hold slack of each scene
foreach scene $scenes {
    if {![dict exists $least_of $scene]} {
        error "no hold path in scene $scene"
    }
    puts [format "hold slack %-9s %6.1f ps" $scene [dict get $least_of $scene]]
}
