source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set in_db  $::env(IN_DB)
set corner $::env(TRACE_CORNER)
set spef   $::env(IN_SPEF)
set record $::env(ECO_RECORD)
set report $::env(OUT_REPORT)

define_corners $corner
foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
}
read_db $in_db
read_spef $spef
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the registers whose next state the change alters, and the taken cells
set renamed {}
set taken {}
set handle [open $record]
while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
        renamed { dict set renamed [lindex $line 1] [lindex $line 2] }
        taken   { lappend taken [lindex $line 2] }
    }
}
close $handle

set out [open $report w]
puts $out "# corner $corner, paths through the cells that the change took"
puts $out [format "%-44s %-44s %10s %10s" startpoint endpoint setup_ps hold_ps]
set seen {}
foreach name $taken {
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "no taken cell $name"
    }
    foreach {kind option} {setup max hold min} {
        set paths [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
            -path_delay $option -group_path_count 1]
        foreach path $paths {
            set key [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            dict set seen $key $kind [get_property $path slack]
        }
    }
}
foreach key [dict keys $seen] {
    lassign $key start end
    set setup [expr {[dict exists $seen $key setup] ? [format %.1f [dict get $seen $key setup]] : "-"}]
    set hold [expr {[dict exists $seen $key hold] ? [format %.1f [dict get $seen $key hold]] : "-"}]
    puts $out [format "%-44s %-44s %10s %10s" $start $end $setup $hold]
}
close $out
