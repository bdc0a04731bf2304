source [file join [file dirname [info script]] config.tcl]
set in_db   [env_or IN_DB $build_dir/13_fill.odb]
set listing [env_or OUT_LISTING $build_dir/$design.spares]

read_db $in_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# orientations by their DEF names
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# A spare is free while every input is on its cluster's tie net and no output has a net.
# One that a metal-only change has taken is listed as used.
proc spare_state {inst tie_net} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                return used
            }
        } elseif {$net ne "NULL"} {
            return used
        }
    }
    return free
}

# a spare that a change made into a register has that register's name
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

set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    if {![regexp {^spare_(c\d{3})_(\w+)$} $name -> cluster role]} continue
    if {$role eq "tie"} {
        set state tie
    } else {
        set state [spare_state $inst spare_${cluster}_lo]
    }
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $cluster [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [dict get $def_orients [$inst getOrient]] $state]
}
if {![dict size $clusters]} {
    error "$in_db holds no spare cells"
}

set handle [open $listing w]
puts $handle "# spare cells of [file tail $in_db], written by flow/spare_listing.tcl"
puts $handle "# cluster instance cell x y (placement origin, um) orientation state"
puts $handle "# state: tie drives the cluster's tie net spare_cNNN_lo, free is unused, used is taken by a change"
set counts {tie 0 free 0 used 0}
foreach cluster [lsort [dict keys $clusters]] {
    set members [lsort -index 1 [dict get $clusters $cluster]]
    foreach row [concat [lsearch -all -inline -index 6 $members tie] [lsearch -all -inline -not -index 6 $members tie]] {
        puts $handle [join $row " "]
        dict incr counts [lindex $row 6]
    }
}
close $handle
puts "spare listing: [dict size $clusters] clusters, [dict get $counts free] free spares, [dict get $counts used] used, [dict get $counts tie] tie cells"
