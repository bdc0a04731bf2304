source [file join [file dirname [info script]] config.tcl]
set in_db   [env_or IN_DB $build_dir/13_fill.odb]
set mode    [env_or VIEW_MODE func]
set sdc_in  [dict get [list func $sdc_func shift $sdc_shift] $mode]
set sdc_out $build_dir/${design}_$mode.sdc

# every sign-off corner in one session, so that a reference pin suits all of them
read_corner_libraries {SS TT FF}
read_db $in_db
extract_parasitics -for_timing -ext_model_file $rcx_rules
set ::clock_tree_built 1

namespace eval resolve {
    variable written {}
    variable origin {}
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
    "# resolved on the routed layout: each reference pin is the register nearest the mean clock arrival at SS, TT and FF"]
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

set handle [open $sdc_out w]
puts $handle [join $output \n]
close $handle

# the same constraints as the tool applies them, for the read-back to compare with
write_sdc -no_timestamp $build_dir/${design}_${mode}_applied.sdc
