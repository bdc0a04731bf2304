source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/2_floorplan.odb]
set out_db [env_or OUT_DB $build_dir/3_pdn.odb]

read_libraries
read_db $in_db
read_constraints

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# RAM edges
# The rows beside a RAM end at its halo, and the nearest core strap can lie up to 5 um from that
# end, so the cells at the end of each row piece drew their current along the rails and dropped
# 1.35% of the supply. An M5 pair stands just outside the halo on each side of every RAM, unless a
# core pair is already that close.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_step [expr {$m5_width + $m5_spacing}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $ram_masters} continue
    set box [$inst getBBox]
    set west_vdd [expr {[$box xMin] / double($dbu) - $macro_halo - $ram_edge_gap - $pair_step}]
    set east_vdd [expr {[$box xMax] / double($dbu) + $macro_halo + $ram_edge_gap}]
    foreach vdd [list $west_vdd $east_vdd] {
        set offset [expr {$vdd - $core_margin_x}]
        set from_core [expr {fmod($offset - $m5_offset, $m5_pitch)}]
        if {$from_core < 0} {
            set from_core [expr {$from_core + $m5_pitch}]
        }
        if {$from_core < $pair_step + $ram_edge_clearance || $from_core > $m5_pitch - $pair_step - $ram_edge_clearance} {
            continue
        }
        if {$vdd < $core_margin_x || $vdd + $pair_step > $die_width - $core_margin_x} continue
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
            -offset [format %.3f $offset] -number_of_straps 1
    }
}

# RAMs
# The core's M5 straps run over each RAM and drop onto its M4 supply straps. A RAM draws its current
# there, and one core pair every 5.4 um left a template RAM a single pair over its 8.4 um, whose
# narrow M5 carried the whole RAM current to the M6 straps and dropped 1.8% of the supply. Each RAM
# therefore gets three more M5 pairs in every pitch of the core straps over it, between those, tied
# to its M4 straps below and the core's M6 straps above.
set ram_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $ram_masters} continue
    set grid "ram_$ram_index"
    # the option takes a regular expression, in which each character other than a letter, a digit
    # or an underscore of the name becomes a wildcard
    set pattern "^[regsub -all {[^A-Za-z0-9_]} [$inst getName] .]\$"
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $pattern -halo 0
    set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    for {set step 1} {$step < $ram_m5_share} {incr step} {
        set first [expr {$core_margin_x + $m5_offset + $step * $m5_pitch / $ram_m5_share}]
        set offset [expr {fmod($first - $west, $m5_pitch)}]
        if {$offset < 0} {
            set offset [expr {$offset + $m5_pitch}]
        }
        add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
            -offset [format %.3f $offset]
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    incr ram_index
}

pdngen

# checks
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros
check_constraints

write_db $out_db
