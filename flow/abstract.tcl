source [file join [file dirname [info script]] config.tcl]
set in_db [env_or IN_DB $build_dir/13_fill.odb]

read_libraries
read_db $in_db

write_verilog -remove_cells $fill_cells $build_dir/$design.v

# The abstract is written here rather than by write_abstract_lef, whose default lists the supplies on
# every grid layer and reaches past the die, and whose occupied-layer mode closes the pins.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set cover_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set supply_layer M9

proc um {value} {
    format %.4f [expr {$value / double($::dbu)}]
}

proc rect {box} {
    return "RECT [join [lmap value $box { um $value }]] ;"
}

proc clip {box} {
    lassign $box x0 y0 x1 y1
    lassign $::die_box dx0 dy0 dx1 dy1
    list [expr {max($x0, $dx0)}] [expr {max($y0, $dy0)}] [expr {min($x1, $dx1)}] [expr {min($y1, $dy1)}]
}

# the die less the holes, as rectangles in horizontal bands
proc cover {holes} {
    lassign $::die_box dx0 dy0 dx1 dy1
    set ys [list $dy0 $dy1]
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    set open {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $y0 && $hy1 >= $y1} {
                lappend spans [list $hx0 $hx1]
            }
        }
        set free {}
        set x $dx0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $x} {
                lappend free [list $x $sx0]
            }
            set x [expr {max($x, $sx1)}]
        }
        if {$x < $dx1} {
            lappend free [list $x $dx1]
        }
        set next {}
        foreach span $free {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $y0}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $dy1]
    }
    return $rects
}

set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
    "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
    "MACRO $design" "  CLASS BLOCK ;" "  FOREIGN $design 0 0 ;" "  ORIGIN 0 0 ;" \
    "  SIZE [um [$die dx]] BY [um [$die dy]] ;" "  SYMMETRY X Y ;"

# signal pins, each with a hole in the cover on its layer for access from the edge
set holes {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        lappend lines "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend lines "      LAYER [$layer getName] ;" "        [rect [clip $shape]]"
            dict lappend holes [$layer getName] [clip [list \
                [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
        }
        lappend lines "    END"
    }
    lappend lines "  END $name"
}

# supplies on the top straps alone, cut at the die edge
foreach {net use} {VDD POWER VSS GROUND} {
    lappend lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $supply_layer ;"
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            lappend lines "        [rect [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]"
            incr count
        }
    }
    if {!$count} {
        error "no $supply_layer straps on $net"
    }
    lappend lines "    END" "  END $net"
}

# every layer below the supply pins is taken over the whole die, but for the pin holes
lappend lines "  OBS"
foreach layer $cover_layers {
    lappend lines "    LAYER $layer ;"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach box [cover $layer_holes] {
        lappend lines "      [rect $box]"
    }
}
lappend lines "  END" "END $design" "" "END LIBRARY"

set handle [open $build_dir/$design.lef w]
puts $handle [join $lines \n]
close $handle
puts "abstract: [llength [$block getBTerms]] pins, [dict size $holes] layers with pin holes"
