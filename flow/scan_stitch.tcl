source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/6_gpl.odb]
set out_db [env_or OUT_DB $build_dir/7_stitch.odb]

read_libraries
read_db $in_db
read_constraints

set block [ord::get_db_block]

# clock domain of a flop, traced back through clock gates to the clock port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set flops [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# each chain runs east along the south half of its band and back west along the north half,
# so that both of its ends lie near the west edge
proc serpentine {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [lsort -integer -index 0 [lrange $flops 0 $half-1]] \
        [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
}

proc bands {flops count} {
    set flops [lsort -integer -decreasing -index 1 $flops]
    set total [llength $flops]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        lappend result [serpentine [lrange $flops $first $last]]
    }
    return $result
}

set chains [bands [dict get $flops clk_core] $core_chains]
lappend chains [serpentine [dict get $flops clk_fabric]]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# the scan outputs are tied low until now: the port's buffer takes the chain instead,
# and a tie cell left with no load is removed
proc remove_if_unused {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
}

proc connect_scan_output {bterm net} {
    set port_net [$bterm getNet]
    set buffer ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer eq ""} {
        $bterm disconnect
        $bterm connect $net
        if {$port_net ne "NULL"} {
            remove_if_unused $port_net
        }
        return
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
        remove_if_unused $old
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    $iterm getNet
}

# stitch by location, scan_in to scan_out
set report [open $chain_file w]
set index 0
foreach chain $chains {
    set order [lmap flop $chain { lindex $flop 2 }]
    # a chain must not end on a flop whose output already drives a port
    set end [expr {[llength $order] - 1}]
    while {[llength [[output_net [lindex $order $end]] getBTerms]]} {
        incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set net [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    connect_scan_output [$block findBTerm "scan_out\[$index\]"] $net

    set clock [expr {$index < $core_chains ? "clk_core" : "clk_fabric"}]
    puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "scan chain $index on $clock: [llength $order] flops"
    incr index
}
close $report

# every scan input is on a chain
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}

check_supplies
check_macros
check_constraints
write_db $out_db
