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

check_supplies
check_macros
check_constraints
write_db $out_db
