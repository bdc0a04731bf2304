source [file join [file dirname [info script]] config.tcl]
set in_db   [env_or IN_DB $build_dir/13_fill.odb]
set mode    [env_or VIEW_MODE func]
set corner  [env_or VIEW_CORNER SS]
set sdc_in  [dict get [list func $sdc_func shift $sdc_shift] $mode]
set view_clock [env_or VIEW_CLOCK ""]
if {$view_clock eq ""} {
    error "no VIEW_CLOCK for the constraint view"
}
set sdc_out $build_dir/${design}_${view_clock}_${mode}_$corner.sdc

# Sign-off reads the constraints one corner at a time, and the nearest register to the mean
# differs between corners, so each corner's file is resolved with only its libraries loaded.
read_corner_libraries [list $corner]
read_db $in_db

# The layout tool's own extraction put register clock arrivals up to a picosecond away from
# sign-off's, which moves the register nearest the mean, so the budgets are resolved on the
# open extractor's parasitics of the final DEF, the ones that sign-off times.
read_spef [env_or IN_SPEF $build_dir/13_fill_rcx.spef]
set ::clock_tree_built 1

namespace eval resolve {
    variable written {}
    variable origin {}
    variable references {}
    variable getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
    variable setters {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
        set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_load
        set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay
        set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout
    }

    # an object list as a query by name, for objects that no query of the constraints gave
    proc by_name {objects} {
        set kinds [lsort -unique [lmap object $objects {
            if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} { return "" }
            set kind
        }]]
        if {[llength $kinds] != 1} { return "" }
        set getter [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets
            Clock get_clocks LibertyCell get_lib_cells} [lindex $kinds 0]]
        set names [lmap object $objects {
            expr {$getter eq "get_clocks" ? [get_name $object] : [get_full_name $object]}
        }]
        if {[llength $names] == 1} {
            set names [lindex $names 0]
        }
        return "\[$getter [list $names]\]"
    }

    proc word {value} {
        variable origin
        if {[dict exists $origin $value]} {
            return [dict get $origin $value]
        }
        if {[llength $value] > 0 && [set query [by_name $value]] ne ""} {
            return $query
        }
        list $value
    }

    # Only commands of the constraints file itself are kept. Calls from inside a procedure
    # (the mean arrival search) are its own work and are left out.
    foreach command $getters {
        rename ::$command ::resolve::real_$command
        proc ::$command args [string map [list @ $command] {
            set result [uplevel 1 [list ::resolve::real_@ {*}$args]]
            if {[info level] == 1 && $result ne ""} {
                dict set ::resolve::origin $result "\[[join [concat @ [lmap arg $args { list $arg }]]]\]"
            }
            return $result
        }]
    }
    foreach command $setters {
        rename ::$command ::resolve::real_$command
        proc ::$command args [string map [list @ $command] {
            if {[info level] == 1} {
                lappend ::resolve::written [join [concat @ [lmap arg $args { ::resolve::word $arg }]]]
                set at [lsearch -exact $args -reference_pin]
                if {$at >= 0} {
                    set clock [lindex $args [lsearch -exact $args -clock]+1]
                    dict lappend ::resolve::references $clock [lindex $args $at+1]
                }
            }
            uplevel 1 [list ::resolve::real_@ {*}$args]
        }]
    }
}

# constraints command by command, each with the comments and blank lines above it
set handle [open $sdc_in]
set lines [split [string trimright [read $handle]] \n]
close $handle

set output [list [lindex $lines 0] \
    "# clk_core at $::env(CLK_CORE_PERIOD_PS) ps, resolved on the routed layout at $corner" \
    "# each reference pin is the register nearest the mean clock arrival"]
set header_end [llength $output]
set comments {}
set carried 0
set command ""
foreach line [lrange $lines 1 end] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        # a label carried over lines that give no constraint keeps to the lines below it
        if {!($carried && $line eq "" && [string match "#*" [lindex $comments end]])} {
            lappend comments $line
        }
        continue
    }
    append command $line \n
    if {![info complete $command]} continue

    set resolve::written {}
    uplevel #0 $command
    set command ""
    if {![llength $resolve::written]} {
        set carried 1
        continue
    }
    lappend output {*}$comments {*}$resolve::written
    set comments {}
    set carried 0
}

# the port budgets above count from a register on the built tree
lappend output "" "# clock trees built" "set_propagated_clock \[all_clocks\]"
set_propagated_clock [all_clocks]

# clock arrival at each reference pin, midway between early and late as sign-off takes it
set arrivals [list "# clock arrival at the reference pins, ps at $corner"]
dict for {clock pins} $resolve::references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
        error "$clock has the reference pins [lmap pin $pins { get_full_name $pin }]"
    }
    set pin [lindex $pins 0]
    set clock_object [lindex [get_clocks $clock] 0]
    set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late] ||
        ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$report"
    }
    lappend arrivals "# [list $clock [get_full_name $pin] [format %.3f [expr {($early + $late) / 2 - $rise}]]]"
}
set output [linsert $output $header_end {*}$arrivals]

set handle [open $sdc_out w]
puts $handle [join $output \n]
close $handle

# the same constraints as the tool applies them, for the read-back to compare with
write_sdc -no_timestamp $build_dir/${design}_${view_clock}_${mode}_${corner}_applied.sdc
