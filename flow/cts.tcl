source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/8_dpl.odb]
set out_db [env_or OUT_DB $build_dir/9_cts.odb]

read_corner_libraries $repair_corners
read_db $in_db
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

free_scan_enable

# port buffers, the scan enable tree, which synthesis built, and the other limits
# test_mode is a constant in the functional view, and repair leaves constant nets alone, so its
# fan-out to every clock gate's test enable gets its buffers with the case analysis lifted for
# this repair only; timing repair keeps it constant
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $test_enable_slew_margin
set_case_analysis 0 [get_ports test_mode]

# The timing repairs see test_mode as a constant and would take its buffers out again, so the
# tree from the port through its buffers is kept as it stands. No later repair sees its slew on the
# routed wires, where a BUFx2 left by placement repair on a net across three lane columns reached
# 351 ps at SS against the 320 ps limit while the placement estimate gave 75 ps, so every buffer of
# the tree is at least a BUFx6f.
set tree_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set frontier [list [[$block findBTerm test_mode] getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match {BUF*} $master]} continue
        if {[regexp {^BUFx[234]_} $master]} {
            $inst swapMaster $tree_buffer
        }
        $inst setDoNotTouch 1
        lappend frontier [[$inst findITerm Y] getNet]
    }
}
detailed_placement

# RAM clock pins
# The tree builder would give the RAMs a macro tree of their own, clocked well before the
# registers, so their clock pins come off the port nets here and join the register tree below.
# A RAM clock behind its own clock gate takes the gate's clock pin off the tree instead, and the
# gate is placed beside the RAM clock pin that it drives.
set ram_clock_pins {}
set gated_ram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set ram_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set tree_pin $iterm
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
                set tree_pin [$gate findITerm CLK]
                lassign [$iterm getAvgXY] found x y
                $gate setLocation [expr {$x - 2 * $dbu}] $y
                $gate setPlacementStatus PLACED
            }
        }
        set tree_net [$tree_pin getNet]
        if {$tree_net eq "NULL"} continue
        set ports [lmap bterm [$tree_net getBTerms] { $bterm getName }]
        if {[llength $ports] && [lindex $ports 0] in {clk_core clk_fabric}} {
            lappend ram_clock_pins [list $tree_pin [lindex $ports 0] [list [$inst getName] [lindex $ports 0]] $ram_clock_lead $ram_pin]
            $tree_pin disconnect
            if {$tree_pin ne $iterm} {
                incr gated_ram_pins
            }
        }
    }
}
puts "clock tree: [llength $ram_clock_pins] RAM clock pins held off the tree, $gated_ram_pins of them behind a gate"

# reset synchronizers
# A reset pin's minimum input delay counts from the registers' mean clock arrival. A synchronizer
# on a late leaf then needs hold buffers in shift mode, and those lengthen its functional bound
# from the pin, so both stages of each reset synchronizer are tapped at the mean arrival like a RAM.
foreach group {u_core_reset u_fabric_reset} {
    foreach inst [$block getInsts] {
        if {![string match "${group}.u_sync.*" [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        set ports [lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }]
        if {[llength $ports] != 1} {
            error "[$inst getName] is not clocked straight from a clock port"
        }
        set port [lindex $ports 0]
        lappend ram_clock_pins [list $iterm $port [list $group $port] $reset_sync_clock_lead \
            "[$inst getName]/CLK"]
        $iterm disconnect
    }
}

# clock trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew

# leaf buffers, which drive register clock pins behind no clock gate
proc leaf_buffers {port} {
    set nets [list [[$::block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver "NULL"
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[string match SDF* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && $driver ne "NULL"} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# Each RAM takes a buffer of its own beside its clock pins, fed where the nearest leaf buffer is
# fed. A RAM clock pin loads about as much as a whole leaf, which on a leaf net would make the
# RAM and that leaf's registers late.
set clock_master [[ord::get_db] findMaster $clock_buffer]
set leaves_of [dict create]
set ram_nets [dict create]
set ram_buffers 0
foreach entry $ram_clock_pins {
    lassign $entry iterm port key
    set ram [$iterm getInst]
    if {[dict exists $ram_nets $key]} {
        $iterm connect [dict get $ram_nets $key]
        continue
    }
    if {![dict exists $leaves_of $port]} {
        dict set leaves_of $port [leaf_buffers $port]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $port] {
        lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the $port tree for [$ram getName]"
    }

    # A RAM's clock gate takes the place of its buffer, in a strong flavour, because a gate of the
    # smallest size behind a buffer put two stages and a slow edge between the tap and the RAM.
    if {[string match ICG* [[$ram getMaster] getName]]} {
        $ram swapMaster [[ord::get_db] findMaster $ram_gate_cell]
        $iterm connect [[$best findITerm A] getNet]
        puts [format "clock tree: %s fed beside leaf %s, %.1f um away" [$ram getName] [$best getName] \
            [expr {$best_distance / double($dbu)}]]
        continue
    }
    set name "clkbuf_ram_$ram_buffers"
    set buffer [odb::dbInst_create $block $clock_master $name]
    $buffer setLocation [expr {$x + $dbu}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict set ram_nets $key $net
    incr ram_buffers
    puts [format "clock tree: %s fed beside leaf %s, %.1f um away" [$ram getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# port budgets against the built tree
read_built_constraints
detailed_placement
estimate_parasitics -placement
read_built_constraints 1

# clock arrival of a pin at FF, in ps
proc fast_arrival {pin} {
    get_property [get_pins $pin] arrival_min_rise
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [fast_arrival $pin]}]
    }
    expr {$total / [llength $pins]}
}

# RAM clock taps
# A RAM needs about 50 ps of hold on its inputs and both its input and read paths have hundreds of
# picoseconds of setup to spare, so each RAM is clocked ram_clock_lead ahead of the registers' mean
# arrival. Its buffer is fed from a net further up the tree through a tap buffer placed beside that
# net's driver, so the trunk sees one pin and not the long wire down to the RAM, which had slowed
# every register below it. The tap climbs one net at a time until the target is met; a trunk net
# far off can come out later than a branch near by, so the earliest tap is kept if none meets it.
set register_mean [dict create]
foreach port {clk_core clk_fabric} {
    dict set register_mean $port [mean_arrival [all_registers -clock $port -clock_pins]]
}
set tapped [dict create]
foreach entry $ram_clock_pins {
    lassign $entry iterm port key lead ram_pin
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set ram_buffer [$iterm getInst]
        set buffer_input $iterm
    } else {
        set ram_buffer [[driver_of [$iterm getNet]] getInst]
        set buffer_input [$ram_buffer findITerm A]
    }
    set target [expr {[dict get $register_mean $port] - $lead}]
    if {[dict exists $tapped [$ram_buffer getName]]} {
        puts [format "clock tree: %s at %.1f ps, target %.1f ps" $ram_pin [fast_arrival $ram_pin] $target]
        continue
    }
    dict set tapped [$ram_buffer getName] 1

    set net [$buffer_input getNet]
    set tap [odb::dbInst_create $block $clock_master "[$ram_buffer getName]_tap"]
    set tap_net [odb::dbNet_create $block "[$ram_buffer getName]_tap_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $buffer_input disconnect
    $buffer_input connect $tap_net
    $tap setPlacementStatus PLACED

    set taps {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            lassign [$buffer_input getAvgXY] found x y
        } else {
            lassign [$driver getAvgXY] found x y
        }
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation [expr {$x + $dbu}] $y
        estimate_parasitics -placement
        lappend taps [list $net [fast_arrival $ram_pin] $x $y]
        if {[lindex $taps end 1] <= $target || $driver eq "NULL"} break
        set above [[$driver getInst] findITerm A]
        set net [expr {$above eq "NULL" ? "NULL" : [$above getNet]}]
    }
    set best [lindex $taps end]
    if {[lindex $best 1] > $target} {
        set best [lindex [lsort -real -index 1 $taps] 0]
    }
    lassign $best net arrival x y
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation [expr {$x + $dbu}] $y
    estimate_parasitics -placement
    puts [format "clock tree: %s at %.1f ps, target %.1f ps, from %s, registers' mean %.1f ps" $ram_pin \
        [fast_arrival $ram_pin] $target [$net getName] [dict get $register_mean $port]]
}
detailed_placement

# scan order against the tree
# A chain stitched by location alone links flops on different branches. At FF their hold check
# then carries the derates of both branches below the point where they part, and the scan inputs
# need hold buffers. Each chain keeps its flops and its ends and takes the flops of one leaf net in
# a row, in their order by location. From the latest leaf net it goes on to the nearest leaf net
# whose first flop is clocked no later than the last flop taken, so that a scan input fed across
# branches is not clocked after the flop that feeds it. Where no such leaf net is left, it goes to
# the nearest of those within scan_jump_band of the latest arrival left.
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return "NULL"
}

# the load on the chain's last output that leads to scan_out, a port buffer's input or the port
proc scan_out_load {index} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set load $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $load
        }
        set load [$inst findITerm A]
        if {$load eq "NULL"} {
            error "scan_out\[$index\] is driven by [$inst getName], which is no buffer"
        }
        set net [$load getNet]
    }
}

set chain_report [open $chain_file w]
for {set index 0} {$index <= $core_chains} {incr index} {
    set flops {}
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$flop ne "NULL"} {
        lappend flops $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_load [scan_out_load $index]

    set members [dict create]
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        lassign [$flop getLocation] x y
        dict lappend members $leaf [list $flop [fast_arrival "[$flop getName]/CLK"] $x $y]
    }
    set mean [dict create]
    dict for {leaf entries} $members {
        dict set mean $leaf [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
    }
    set remaining [lsort [dict keys $members]]
    set current [lindex [lsort -real -decreasing -stride 2 -index 1 [dict get $mean]] 0]
    set order {}
    while {1} {
        set entries [dict get $members $current]
        foreach entry $entries {
            lappend order [lindex $entry 0]
        }
        set remaining [lsearch -all -inline -exact -not $remaining $current]
        if {![llength $remaining]} break
        lassign [lindex $entries end] flop arrival x y
        set candidates [lmap leaf $remaining {
            if {[lindex [dict get $members $leaf] 0 1] > $arrival} continue
            set leaf
        }]
        if {![llength $candidates]} {
            set latest [tcl::mathfunc::max {*}[lmap leaf $remaining { dict get $mean $leaf }]]
            set candidates [lmap leaf $remaining {
                if {[dict get $mean $leaf] < $latest - $scan_jump_band} continue
                set leaf
            }]
        }
        set best ""
        foreach leaf $candidates {
            lassign [lindex [dict get $members $leaf] 0] first first_arrival first_x first_y
            set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set current $best
    }
    # the last flop's output drives no port of its own
    set end [expr {[llength $order] - 1}]
    while {[llength [[[[lindex $order $end] findITerm QN] getNet] getBTerms]]} {
        incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    $tail_load disconnect
    set net $first_net
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail_load connect $net

    set clock [expr {$index < $core_chains ? "clk_core" : "clk_fabric"}]
    puts $chain_report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "scan chain $index on $clock: [llength $order] flops on [dict size $members] leaf nets"
}
close $chain_report

# buffers and inverter pairs that a repair had put on a scan input and that now drive nothing
# Timing repair at placement can rebuffer a flop's output with an inverter pair that also feeds the
# next scan input, so the walk above follows inverters, and the chains are joined output to input.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        puts "scan order: removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
    }
}
detailed_placement

# setup and hold at every corner
estimate_parasitics -placement
read_built_constraints 1
report_clock_skew
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_hold
detailed_placement
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_slacks $repair_corners
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 \
    > $build_dir/9_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > $build_dir/9_cts_hold.rpt

check_supplies
check_macros
write_db $out_db
