source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/3_pdn.odb]
set out_db [env_or OUT_DB $build_dir/4_scan.odb]

read_libraries
read_db $in_db
read_constraints

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

proc is_sync_stage {inst} {
    if {[[$inst getMaster] getName] ne $::sync_master} {
        return 0
    }
    foreach stage $::sync_stages {
        if {[string match "*$stage" [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# every flop but the synchronizer stages takes its scan twin, with the same inverting output
set swapped 0
set kept 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
    if {[is_sync_stage $inst]} {
        incr kept
        continue
    }
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> function flavor] ||
        ![dict exists $scan_map $function]} {
        lappend unknown "[$inst getName] ([$master getName])"
        continue
    }
    set scan_master [[ord::get_db] findMaster "[dict get $scan_map $function]_$flavor"]
    set name [$inst getName]
    set connections [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        list [[$iterm getMTerm] getName] [$iterm getNet]
    }]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach connection $connections {
        lassign $connection pin net
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # until the chains are stitched, each scan input takes its own flop's output, so that it is timed
    set output [$scan_inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$scan_inst findITerm SI] connect [$output getNet]
    incr swapped
}
if {[llength $unknown]} {
    error "[llength $unknown] flops have no scan twin: [lrange $unknown 0 9]"
}
puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_supplies
check_macros
check_constraints
write_db $out_db
