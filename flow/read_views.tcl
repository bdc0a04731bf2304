source [file join [file dirname [info script]] config.tcl]
set part  [env_or VIEW_PART macro]
set modes {func shift}
set corners {SS TT FF}
set clocks [env_or VIEW_CLOCKS ""]

proc fail {message} {
    puts "VIEW FAIL $message"
    exit 1
}

# every warning counts, since a view that half reads is no view
proc read_quietly {command} {
    if {[catch {tee -variable log [list uplevel #0 $command]} error]} {
        fail "$command: $error"
    }
    set problems [regexp -all -line -inline {^.*(WARNING|ERROR).*$} $log]
    if {[llength $problems]} {
        fail "$command:\n[join [lrange $problems 0 9] \n]"
    }
}

proc die_of_def {path} {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
    }
    close $handle
    lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($units)} }
}

# clock periods by name and set_max_delay bounds by their flags and objects, in ps, from a
# constraints file run in an interpreter that knows no other command
proc sdc_periods_and_bounds {path scale} {
    set parser [interp create -safe]
    foreach getter {get_ports get_pins get_cells get_nets get_clocks} {
        $parser alias $getter sdc_objects $getter
    }
    $parser alias create_clock sdc_record clock $path $scale
    $parser alias set_max_delay sdc_record bound $path $scale
    $parser eval {proc unknown args {}}
    set ::sdc_periods {}
    set ::sdc_bounds {}
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[catch {$parser eval $text} error]} {
        fail "unparsed constraints in $path: $error"
    }
    interp delete $parser
    list $::sdc_periods $::sdc_bounds
}
proc sdc_objects {getter args} {
    set names [lindex [lsearch -all -inline -not -glob $args -*] end]
    lmap name $names { string cat [string map {get_ "" s ""} $getter] : $name }
}
proc sdc_record {kind path scale args} {
    set flags {}
    set from {}
    set to {}
    set value ""
    set name ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -from { set from [lsort [concat {*}[lindex $args [incr index]]]] }
            -to { set to [lsort [concat {*}[lindex $args [incr index]]]] }
            -name { set name [lindex $args [incr index]] }
            -period { set value [lindex $args [incr index]] }
            -waveform - -through { incr index }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } elseif {$kind eq "bound" && [string is double -strict $word]} {
                    set value $word
                }
            }
        }
    }
    if {![string is double -strict $value]} {
        fail "unparsed $kind in $path: $args"
    }
    set value [expr {round($scale * $value * 1000) / 1000.0}]
    if {$kind eq "clock"} {
        dict set ::sdc_periods $name $value
    } else {
        dict set ::sdc_bounds "[lsort $flags] -from {$from} -to {$to}" $value
    }
}

# Each constraint view's port budgets against the sign-off run at its corner. The reference
# register may differ from sign-off's where several lie equally near the mean, so a register
# is judged by its clock arrival at sign-off, in ps.
if {$part eq "budgets"} {
    set signoff_dir [env_or SIGNOFF_DIR build/signoff/$design]
    set clock_tag [env_or VIEW_CLOCK ""]
    if {$clock_tag eq ""} {
        fail "budgets: no VIEW_CLOCK"
    }
    set tolerance 1.0
    set failures {}
    foreach mode $modes {
        foreach corner $corners {
            set where "constraints $mode $corner"
            set sdc $build_dir/${design}_${clock_tag}_${mode}_$corner.sdc
            set effective $signoff_dir/timing/$mode/$corner/effective.sdc
            foreach path [list $sdc $effective] {
                if {![file exists $path]} {
                    fail "$where: no $path"
                }
            }
            # sign-off writes its constraints in ns, the view is in ps
            lassign [sdc_periods_and_bounds $sdc 1.0] view_periods view_bounds
            lassign [sdc_periods_and_bounds $effective 1000.0] signoff_periods signoff_bounds
            set problems [llength $failures]
            foreach clock [lsort -unique [concat [dict keys $view_periods] [dict keys $signoff_periods]]] {
                set view_period [expr {[dict exists $view_periods $clock] ? [dict get $view_periods $clock] : "none"}]
                set signoff_period [expr {[dict exists $signoff_periods $clock] ? [dict get $signoff_periods $clock] : "none"}]
                if {"none" in [list $view_period $signoff_period] || abs($view_period - $signoff_period) > 0.01} {
                    lappend failures "$where: $clock has the period $view_period ps in [file tail $sdc], $signoff_period ps at sign-off"
                }
            }
            foreach bound [lsort -unique [concat [dict keys $view_bounds] [dict keys $signoff_bounds]]] {
                set view_value [expr {[dict exists $view_bounds $bound] ? [dict get $view_bounds $bound] : "none"}]
                set signoff_value [expr {[dict exists $signoff_bounds $bound] ? [dict get $signoff_bounds $bound] : "none"}]
                if {"none" in [list $view_value $signoff_value] || abs($view_value - $signoff_value) > 0.01} {
                    lappend failures "$where: set_max_delay $bound is $view_value ps in [file tail $sdc], $signoff_value ps at sign-off"
                }
            }
            if {![dict size $view_periods] || ![dict size $view_bounds]} {
                lappend failures "$where: [file tail $sdc] gives no clock or no set_max_delay"
            }
            if {[llength $failures] == $problems} {
                puts "VIEW PASS $where: [join [lmap {clock period} $view_periods { format "%s %g ps" $clock $period }] {, }],\
                    [dict size $view_bounds] set_max_delay bounds of [join [lsort -unique [dict values $view_bounds]] {, }] ps, as sign-off read them"
            }

            set where "budgets $mode $corner"

            # sign-off's reference registers and the clock arrival at every register
            set report $signoff_dir/timing/$mode/$corner/sta.tsv
            if {![file exists $report]} {
                fail "$where: no sign-off timing report $report"
            }
            set signoff_pins {}
            set signoff_arrivals {}
            set handle [open $report]
            while {[gets $handle line] >= 0} {
                set fields [split $line \t]
                if {[lindex $fields 0] ni {reference sink}} continue
                lassign $fields kind clock pin time
                if {[llength $fields] != 4 || ![string is double -strict $time]} {
                    fail "$where: unparsed line in $report: $line"
                }
                dict set signoff_arrivals $clock $pin [expr {1000 * $time}]
                if {$kind eq "reference"} {
                    dict set signoff_pins $clock $pin
                }
            }
            close $handle
            if {![dict size $signoff_pins]} {
                fail "$where: $report names no reference register"
            }

            # the view's reference registers, their arrivals and the port delays that use them
            set handle [open $sdc]
            set lines [split [read $handle] \n]
            close $handle
            set label [lsearch -regexp $lines {^# clock arrival at the reference pins, ps at }]
            if {$label < 0} {
                fail "$where: $sdc gives no clock arrival at its reference pins"
            }
            set resolved_at [lindex [lindex $lines $label] end]
            if {$resolved_at ne $corner} {
                lappend failures "$where: [file tail $sdc] is resolved at $resolved_at"
            }
            set view_pins {}
            foreach line [lrange $lines $label+1 end] {
                if {![string match "# *" $line]} break
                set entry [string range $line 2 end]
                if {[catch {llength $entry} count] || $count != 3 || ![string is double -strict [lindex $entry 2]]} {
                    fail "$where: unparsed line in $sdc: $line"
                }
                dict set view_pins [lindex $entry 0] [lrange $entry 1 2]
            }
            set delay_pins {}
            foreach line [lsearch -all -inline -regexp $lines {^set_(input|output)_delay }] {
                if {![regexp {\-clock (\S+) -reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $line -> clock pin]} {
                    lappend failures "$where: a port delay counts from no register: [string range $line 0 100]"
                    continue
                }
                dict set delay_pins $clock [lindex $pin 0] 1
            }

            foreach clock [lsort -unique [concat [dict keys $signoff_pins] [dict keys $view_pins] [dict keys $delay_pins]]] {
                if {![dict exists $signoff_pins $clock] || ![dict exists $view_pins $clock]} {
                    lappend failures "$where: $clock has a reference register in only one of sign-off and [file tail $sdc]"
                    continue
                }
                set signoff_pin [dict get $signoff_pins $clock]
                set signoff_time [dict get $signoff_arrivals $clock $signoff_pin]
                lassign [dict get $view_pins $clock] view_pin view_time
                set problems [llength $failures]
                if {![dict exists $delay_pins $clock] || [dict keys [dict get $delay_pins $clock]] ne [list $view_pin]} {
                    lappend failures "$where: the port delays of $clock do not all count from $view_pin"
                }
                if {abs($view_time - $signoff_time) > $tolerance} {
                    lappend failures [format "%s: %s counts from %s at %.3f ps, sign-off from %s at %.3f ps" \
                        $where $clock $view_pin $view_time $signoff_pin $signoff_time]
                }
                if {![dict exists $signoff_arrivals $clock $view_pin]} {
                    lappend failures "$where: sign-off gives no arrival of $clock at $view_pin"
                    continue
                }
                set apart [expr {[dict get $signoff_arrivals $clock $view_pin] - $signoff_time}]
                if {abs($apart) > $tolerance} {
                    lappend failures [format "%s: %s at %s arrives %+.3f ps from sign-off's reference %s at sign-off" \
                        $where $clock $view_pin $apart $signoff_pin]
                }
                if {[llength $failures] == $problems} {
                    set register [expr {$view_pin eq $signoff_pin ? "the same register" :
                        [format "%s, %+.3f ps from it at sign-off" $signoff_pin $apart]}]
                    puts [format "VIEW PASS %s: %s from %s at %.3f ps, sign-off at %.3f ps from %s" \
                        $where $clock $view_pin $view_time $signoff_time $register]
                }
            }
        }
    }
    foreach failure $failures {
        puts "VIEW FAIL $failure"
    }
    exit [expr {[llength $failures] > 0}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
set db  [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$part eq "macro"} {
    read_quietly [list read_lef $build_dir/$design.lef]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        fail "the LEF has no macro $design"
    }

    # outline and pins against the die of the final layout
    lassign [die_of_def [env_or IN_DEF $build_dir/13_fill.def]] die_x0 die_y0 die_x1 die_y1
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {abs($width - ($die_x1 - $die_x0)) > 1e-3 || abs($height - ($die_y1 - $die_y0)) > 1e-3} {
        fail "macro is $width x $height um, the die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
    }

    set pin_shapes {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {!$supply} {
            dict set lef_pins $name [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign $shape x0 y0 x1 y1
                if {$x0 < 0 || $y0 < 0 || $x1 > [$master getWidth] || $y1 > [$master getHeight]} {
                    fail "pin $name reaches past the macro"
                }
                set north [expr {$y1 == [$master getHeight]}]
                set west  [expr {$x0 == 0}]
                if {$supply ? $layer ne "M9" : !(($layer eq "M5" && $north) || ($layer eq "M4" && $west))} {
                    fail "pin $name has a shape on $layer at [join $shape]"
                }
                dict lappend pin_shapes $layer $shape
            }
        }
    }
    foreach supply {VDD VSS} {
        if {[$master findMTerm $supply] eq "NULL"} {
            fail "no $supply pin"
        }
    }

    # the cover takes every layer up to M7 and leaves each pin shape free
    set area {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr area $layer [expr {[$box dx] * [$box dy]}]
        if {![dict exists $pin_shapes $layer]} continue
        foreach shape [dict get $pin_shapes $layer] {
            lassign $shape x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail "an obstruction on $layer covers a pin at [join $shape]"
            }
        }
    }
    set die_area [expr {[$master getWidth] * [$master getHeight]}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] / double($die_area) : 0}]
        if {$covered < 0.99} {
            fail "obstructions cover [format %.1f [expr {100 * $covered}]]% of $layer"
        }
    }
    puts "VIEW PASS LEF: [format %.3f $width] x [format %.3f $height] um, [dict size $lef_pins] signal pins"

    # each corner's Liberty of one clock beside the kit's, on a top that holds the macro; the views of
    # the other clock hold the same cell, so they are read in a session of their own
    if {[llength $clocks] != 1} {
        fail "the Liberty views are read one clock at a time, VIEW_CLOCKS gives '$clocks'"
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
        foreach clock $clocks {
            read_quietly [list read_liberty -corner $corner $build_dir/${design}_${clock}_$corner.lib]
        }
    }
    set top $build_dir/views_top.v
    set handle [open $top w]
    puts $handle "module views_top ();\n  $design u_block ();\nendmodule"
    close $handle
    read_verilog $top
    link_design views_top

    set libraries {}
    foreach clock $clocks {
        foreach corner $corners {
            lappend libraries ${design}_${clock}_$corner
        }
    }
    foreach library $libraries {
        set cell [get_lib_cells -quiet $library/$design]
        if {![llength $cell]} {
            fail "no cell $design in the Liberty $library"
        }
        set lib_pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set lib_pins [get_name $pin] [get_property $pin direction]
        }
        if {[lsort -stride 2 $lib_pins] ne [lsort -stride 2 $lef_pins]} {
            fail "the Liberty $library and the LEF differ in their signal pins or directions"
        }
    }
    set arcs [llength [get_timing_edges -from [get_pins u_block/clk_core]]]
    if {!$arcs} {
        fail "no timing arcs from clk_core"
    }
    puts "VIEW PASS Liberty: [join $clocks {, }] at [join $corners {, }] beside the kit's, $arcs arcs from clk_core"
    exit 0
}

# the netlist on the kit's views, each mode's constraints on it
read_liberty [corner_libraries SS]
read_quietly [list read_verilog $build_dir/$design.v]
link_design $design
puts "VIEW PASS netlist: [llength [get_cells *]] instances linked"

# spare listing against the netlist and the final DEF
if {$part eq "spares"} {
    set def_path [env_or IN_DEF $build_dir/13_fill.def]

    # registers that a change made of spares
    set renamed {}
    set record [env_or ECO_RECORD ""]
    if {$record ne ""} {
        set handle [open $record]
        while {[gets $handle line] >= 0} {
            if {[lindex $line 0] eq "renamed"} {
                dict set renamed [lindex $line 2] [lindex $line 1]
            }
        }
        close $handle
    }

    set def_cells {}
    set handle [open $def_path]
    while {[gets $handle line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+)(.*)$} $line -> name cell rest]} continue
        if {![regexp {^spare_c\d{3}_\w+$} $name] && ![dict exists $renamed $name]} continue
        if {[regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> x y orient]} {
            dict set def_cells $name [list $cell [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
        } else {
            dict set def_cells $name [list $cell {} {} unplaced]
        }
    }
    close $handle

    set listing $build_dir/$design.spares
    set listed {}
    set counts {tie 0 free 0 used 0}
    set ties {}
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line cluster name cell x y orient state
        set spare_name [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
        if {[llength $line] != 7 || ![regexp {^c\d{3}$} $cluster] || ![string match spare_${cluster}_* $spare_name] ||
            ![string is double -strict $x] || ![string is double -strict $y] ||
            $orient ni {N S E W FN FS FE FW} || $state ni {tie free used}} {
            fail "spare listing: unparsed line: $line"
        }
        if {[dict exists $listed $name]} {
            fail "spare listing: $name is listed twice"
        }
        dict set listed $name $cluster
        dict incr counts $state

        set instance [get_cells -quiet $name]
        if {![llength $instance]} {
            fail "spare listing: $name is not in the netlist"
        }
        set master [get_property $instance ref_name]
        if {$master ne $cell} {
            fail "spare listing: $name is a $cell, the netlist has a $master"
        }
        if {![dict exists $def_cells $name]} {
            fail "spare listing: $name is not in the final DEF"
        }
        lassign [dict get $def_cells $name] def_cell def_x def_y def_orient
        if {$def_cell ne $cell || $def_orient ne $orient || abs($def_x - $x) > 5e-4 || abs($def_y - $y) > 5e-4} {
            fail "spare listing: $name is a $cell at $x $y $orient, the final DEF has a $def_cell at $def_x $def_y $def_orient"
        }

        # a free spare has every input on the tie net and every output open, and a tie drives that net
        set tie_net spare_${cluster}_lo
        set free 1
        set drives_tie 0
        foreach pin [get_pins -of_objects $instance] {
            set net [get_nets -quiet -of_objects $pin]
            set net_name [expr {$net ni {"" NULL} ? [get_full_name $net] : ""}]
            if {[get_property $pin direction] eq "input"} {
                set free [expr {$free && $net_name eq $tie_net}]
            } else {
                set free [expr {$free && $net_name eq ""}]
                set drives_tie [expr {$drives_tie || $net_name eq $tie_net}]
            }
        }
        if {$state eq "tie"} {
            if {!$drives_tie} {
                fail "spare listing: the tie $name does not drive $tie_net"
            }
            dict incr ties $cluster
        } elseif {$free != ($state eq "free")} {
            fail "spare listing: $name is listed $state, and the netlist has it [expr {$free ? "free" : "used"}]"
        }
    }
    close $handle

    set clusters [lsort -unique [dict values $listed]]
    foreach cluster $clusters {
        if {![dict exists $ties $cluster] || [dict get $ties $cluster] != 1} {
            fail "spare listing: cluster $cluster has no tie cell, or more than one"
        }
    }
    foreach instance [get_cells -quiet spare_c*] {
        if {![dict exists $listed [get_full_name $instance]]} {
            fail "spare listing lacks the netlist's spare [get_full_name $instance]"
        }
    }
    foreach name [dict keys $def_cells] {
        if {![dict exists $listed $name]} {
            fail "spare listing lacks the final DEF's spare $name"
        }
    }
    if {![dict get $counts free] && ![dict get $counts used]} {
        fail "spare listing: no spare cells"
    }
    puts "VIEW PASS spares: [llength $clusters] clusters, [dict get $counts free] free and [dict get $counts used] used spares, [dict get $counts tie] tie cells, in the netlist and at their places in the final DEF"
    exit 0
}

if {![llength $clocks]} {
    fail "no VIEW_CLOCKS"
}
foreach clock $clocks {
    foreach mode $modes {
        foreach corner $corners {
            set sdc $build_dir/${design}_${clock}_${mode}_$corner.sdc
            set handle [open $sdc]
            set text [read $handle]
            close $handle
            if {[regexp -line {^.*(\msource\M|/opt/|at_mean_arrival).*$} $text line]} {
                fail "$sdc depends on another file: $line"
            }
            link_design $design
            read_quietly [list read_sdc $sdc]

            # The file must read back as the constraints that its resolving session applied. The
            # netlist is linked on the slow libraries here, so a library name is no difference.
            set written $build_dir/${design}_${clock}_${mode}_${corner}_read.sdc
            write_sdc -no_timestamp $written
            foreach path [list $written $build_dir/${design}_${clock}_${mode}_${corner}_applied.sdc] {
                set handle [open $path]
                set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]
                lappend applied [lsort -unique [regsub -all {\-library \S+ } $lines ""]]
                close $handle
            }
            if {[lindex $applied 0] ne [lindex $applied 1]} {
                fail "$sdc sets other constraints than the signed-off ones ($written)"
            }
            set applied {}
            puts "VIEW PASS SDC $clock $mode $corner: [regexp -all -line {^\s*set_(false_path|max_delay|case_analysis)} $text] exceptions"
        }
    }
}

# scan listing against the netlist
set handle [open $build_dir/$design.scan]
set chains 0
set seen {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        incr chains
        foreach port [lrange $line 2 3] {
            if {![llength [get_ports -quiet $port]]} {
                fail "chain [lindex $line 1] names no port $port"
            }
        }
        continue
    }
    set flop [lindex $line 1]
    set cell [get_cells -quiet $flop]
    if {![llength $cell] || ![string match SDF* [get_name [get_property $cell liberty_cell]]] || [dict exists $seen $flop]} {
        fail "scan listing: $flop is no scan flop of the netlist, or listed twice"
    }
    dict set seen $flop 1
}
close $handle
set scan_flops [llength [get_cells -filter "ref_name =~ SDF*"]]
if {$chains != 17 || [dict size $seen] != $scan_flops} {
    fail "scan listing has $chains chains and [dict size $seen] flops, the netlist $scan_flops scan flops"
}
puts "VIEW PASS scan: $chains chains, $scan_flops flops"
