source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/4_scan.odb]
set out_db [env_or OUT_DB $build_dir/5_slice.odb]

read_libraries
read_db $in_db
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

# rows, fixed cells and registers for the slice script
set slice_input $build_dir/slice_input.txt
set handle [open $slice_input w]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [format "row %.3f %.3f %.3f %.3f %s" [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [$row getOrient]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        set margin [expr {[$master isBlock] ? $macro_halo : 0.0}]
        puts $handle [format "blocked %.3f %.3f %.3f %.3f" [expr {[um [$box xMin]] - $margin}] \
            [expr {[um [$box yMin]] - $margin}] [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    } elseif {[string match SDF* [$master getName]]} {
        puts $handle "register [$inst getName]"
    }
}
close $handle

exec python3 $repo_dir/scripts/slice_sites.py --input $slice_input --geometry $geometry_file \
    --slot-sites $slice_slot_sites --max-row-step $slice_row_step --output $slice_sites_file >@ stdout

# scripted sites, held through global and detailed placement
set handle [open $slice_sites_file]
set placed 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # regexp keeps the backslashes of escaped names, which list parsing would drop
    lassign [regexp -all -inline {\S+} $line] name lane x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slice register $name not found"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}
close $handle
puts "slice placement: $placed registers placed"

# spare-cell clusters in the row pieces that the macros, taps and slice registers leave free
set db [ord::get_db]
set spare_width 0.0
foreach {role master} [concat tie $spare_tie_cell $spare_cells] {
    set spare_width [expr {$spare_width + [um [[$db findMaster $master] getWidth]]}]
}

set spare_input $build_dir/spare_input.txt
set handle [open $spare_input w]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $handle [format "row %.3f %.3f %.3f %.3f %s" [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [regexp {^(SDF|DFF)} [$master getName]] ? "register" : "fixed"}]
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $handle

exec python3 $repo_dir/scripts/spare_sites.py --input $spare_input --geometry $geometry_file \
    --width $spare_width --pitch-x $spare_pitch_x --pitch-y $spare_pitch_y --reach $spare_reach \
    --halo $macro_halo --register-width $spare_register_width --output $spare_sites_file --clusters $spare_clusters_file >@ stdout

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The spares and their tie nets are dont_touch, so that no repair, resizing or buffering takes
# them, and FIRM, so that no placement moves them.
set handle [open $spare_sites_file]
set clusters 0
set spares 0
set spare_area 0.0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line cluster x y orient
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
    foreach {role master} [concat tie $spare_tie_cell $spare_cells] {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$role]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set size [$inst getMaster]
        set x [expr {$x + [$size getWidth]}]
        set spare_area [expr {$spare_area + [um [$size getWidth]] * [um [$size getHeight]]}]
        if {$role ne "tie"} {
            incr spares
        }
    }
    $tie_net setDoNotTouch 1
    incr clusters
}
close $handle
set share [expr {$spare_area / $logic_area}]
puts [format "spare cells: %d clusters, %d spares and their tie cells, %.1f um2, %.2f%% of the logic cell area of %.1f um2" \
    $clusters $spares $spare_area [expr {100 * $share}] $logic_area]
lassign $spare_area_range share_low share_high
if {$share < $share_low || $share > $share_high} {
    error "spare cell area outside [expr {100 * $share_low}] to [expr {100 * $share_high}]% of the logic cell area"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_supplies
check_macros
check_constraints
write_db $out_db
