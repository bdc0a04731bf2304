proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# design and run
set design    [env_or DESIGN osmanthus_mhp]
set platform  [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [env_or BUILD_DIR build/$design]
set netlist   [env_or NETLIST $build_dir/1_synth.v]
set sdc_func  [env_or SDC_FUNC constraints/func.sdc]
set sdc_shift [env_or SDC_SHIFT constraints/shift.sdc]
set threads   [env_or THREADS 4]
set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]

set_thread_count $threads

# libraries, slow corner
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach {flavor tag} {L LVT SL SLVT} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set ram_masters {fakeram_256x128 fakeregfile_128x64}
set ram_lefs [lmap master $ram_masters { string cat $platform/lef/$master.lef }]
# the RAM views are in ns and pF, so they are read after the cells, which set ps and fF
set ram_libs [lmap master $ram_masters { string cat $platform/lib/NLDM/$master.lib }]
set rc_script  $platform/setRC.tcl
set track_script $platform/openRoad/make_tracks.tcl

# floorplan
set site            asap7sc7p5t
set utilization     0.54
set aspect_ratio    2.0
# outline fixed at the RTL freeze, as derived from that synthesis
set die_width       211.842
set die_height      106.380
# The core stands one row and four sites inside the die, so that the rails, their via stacks
# and the cells' own drawing past their outlines stay inside the die.
set core_margin_x   0.216
set core_margin_y   0.270
set lanes           8
set ram_lanes       3
set control_share   0.20
set macro_halo      1.0
set pin_channel     10.0
set ram_orient      MX
set buffer_ram      fakeram_256x128
set template_ram    fakeregfile_128x64
set buffer_ram_hier u_ibuf
set template_ram_hier u_stats
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25.0

# pins
set pin_order_file  $repo_dir/pins/$design.pins
set north_pin_layer M5
set west_pin_layer  M4
set pin_length      0.5
# pins keep this far from the edges of an M5 power strap
set pin_strap_clearance 0.1

# power grid
set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m5_offset       0.3
# M5 pairs over a RAM for each core pair
set ram_m5_share    4
# M5 pairs beside a RAM: gap to its halo, and least clearance to a core pair
set ram_edge_gap    0.2
set ram_edge_clearance 0.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.352
set m7_pitch        10.8
set m7_offset       2.0
set m8_width        1.6
set m8_spacing      1.0
set m8_pitch        10.8
set m8_offset       2.0
set m9_width        1.6
set m9_spacing      1.0
set m9_pitch        10.8
set m9_offset       2.0
# cut pitches that keep the grid's via arrays within the kit's spacing rules
set v6_cut_pitch    0.078
set v7_cut_pitch    0.078
set v8_cut_pitch    0.114
# extraction rules' values for the two top layers, which the technology LEF leaves without resistance
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# routing layers
set signal_layers   M2-M7
set clock_layers    M4-M7

# scan
set core_chains     16
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set sync_master     DFFHQNx1_ASAP7_75t_L
set sync_stages     {u_stage1 u_stage2}

# slice placement
set slice_sites_file $build_dir/slice_sites.txt
# one slot fits the widest scan flop, so that resizing never overlaps a neighbour
set slice_slot_sites 32
set slice_tolerance  2.0
# registers take at most every third row, so that the stage logic can sit between them
set slice_row_step   3

# spare cells for metal-only changes: a cluster at each point of a staggered lattice, every
# spare input on the cluster's own tie-low cell and every output open
set spare_cells {
    dff0   DFFHQNx1_ASAP7_75t_L
    dff1   DFFHQNx2_ASAP7_75t_L
    inv0   INVx2_ASAP7_75t_L
    inv1   INVx2_ASAP7_75t_L
    buf0   BUFx4_ASAP7_75t_L
    nand0  NAND2x1_ASAP7_75t_L
    nand1  NAND2x1_ASAP7_75t_L
    nor0   NOR2x1_ASAP7_75t_L
    nor1   NOR2x1_ASAP7_75t_L
    xor0   XOR2x2_ASAP7_75t_L
    aoi0   AOI21x1_ASAP7_75t_L
    oai0   OAI21x1_ASAP7_75t_L
    tiehi0 TIEHIx1_ASAP7_75t_L
    tielo0 TIELOx1_ASAP7_75t_L
}
set spare_tie_cell  TIELOx1_ASAP7_75t_L
set spare_pitch_x   26.0
set spare_pitch_y   13.0
set spare_reach     14.0
# the narrowest scan flop; the synchronizer flops, narrower still, are checked where they are placed
set spare_register_width 1.35
set spare_area_range {0.015 0.03}
set spare_sites_file    $build_dir/spare_sites.txt
set spare_clusters_file $build_dir/spare_clusters.txt

# placement
set place_density   0.62
set placed_utilization_limit 0.75
set column_utilization_limit 0.80
set place_seed      [env_or PLACE_SEED 1]
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
# The kit's delay cells fall under *xp* but give two to three times a buffer's delay for their
# area, so hold repair alone may use them. Port and slew buffers stay regular buffers.
set hold_cells      {HB*xp67_ASAP7*}
set layer_adjustment 0.25

# clock tree
set repair_corners   {SS FF}
set clock_buffer     BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew   20
set clock_max_slew   50

# clock taps and scan order after the tree, in ps at FF
set ram_clock_lead   40
set ram_gate_cell    ICGx4_ASAP7_75t_SL
set reset_sync_clock_lead 0
set scan_jump_band   2

# timing repair after the tree and after global routing, in ps
# Hold uncertainty already carries the sign-off margin. Hold repair treats only the ends under its
# margin, and the routed repair runs again while an end is under it, so the margin covers the error
# of the flow's parasitics against sign-off's extraction, which came to about 1.5 ps at FF.
set setup_margin     5
set hold_margin      9
# room kept for hold buffers, mostly in the RAM pin channels
set repair_utilization 80

# routing
# via keep-out along the template RAM's pin edge, west and east of it, in um
set pin_edge_keepout {0.05 0.1}
set pin_edge_via    V4
set route_threads   [env_or ROUTE_THREADS $threads]
set route_iterations 64
set rcx_rules       $platform/rcx_patterns.rules
set eco_rounds      2

# fill
set fill_cells      {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# files shared between stages and the floorplan check
set geometry_file   $build_dir/floorplan_geometry.txt
set chain_file      $build_dir/scan_chains.txt

# stage helpers
proc read_libraries {} {
    foreach lib [concat $::slow_libs $::ram_libs] {
        read_liberty $lib
    }
}

# every corner of sign-off in one session, for the repairs after the tree
proc corner_libraries {corner} {
    set libs {}
    foreach tag {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib.gz]
        }
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    concat $libs $::ram_libs
}

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc report_slacks {corners} {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach scene [concat $corners [lmap corner $corners { string cat shift_ $corner }]] {
        puts "scene $scene"
        report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
    }
}

# options of the layout tool's own, which its hook sets
set hold_repair_options {}

proc repair_hold {} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold {*}$::hold_repair_options -hold_margin $::hold_margin -max_utilization $::repair_utilization
    set_dont_use $::hold_cells
}

proc read_constraints {} {
    # an SDC object that matches nothing is only a warning, so the warnings are made fatal here
    tee -variable sdc_log [list read_sdc $::sdc_func]
    set unmatched [regexp -all -line -inline {^.*(STA-0471|not found).*$} $sdc_log]
    if {[llength $unmatched]} {
        error "constraints match nothing:\n[join $unmatched \n]"
    }
    source $::rc_script
}

# The scan enable is left free in the flow, so that the shift paths into the scan inputs are
# timed and get hold repair. Its own paths are never timed at sign-off, where each mode holds it.
# test_mode reaches every clock gate's test enable; sign-off's slew there came out 5% above the
# flow's estimate, so its tree is built with this margin (percent)
set test_enable_slew_margin 20

proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# constraints of the built tree, whose mean arrival sets the port budgets
# The budgets take their reference register from the arrivals when the constraints are read, and
# sign-off reads them after its extraction. A stage reads them again, with refresh set, once its
# own parasitics are in, or its reference register differs from sign-off's and port hold is
# repaired short by several picoseconds at FF.
proc read_built_constraints {{refresh 0}} {
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    free_scan_enable

    # Shift mode is timed beside the functional one, because in test mode the reset inputs reach
    # the synchronizers' first stages with a hold check that the functional mode waives.
    read_sdc -mode shift $::sdc_shift
    if {!$refresh} {
        foreach corner $::repair_corners {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
        }
    }
    set_propagated_clock [all_clocks]
    set_mode func
}

# The spare flops' clock pins are tied low, so they are the only unclocked register pins allowed.
proc check_constraints {} {
    tee -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
    set section ""
    set faults {}
    foreach line [split $setup_log \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*unclocked register/latch pins*" $section]} {
                lappend faults $section
            }
            continue
        }
        if {[string trim $line] eq ""} continue
        if {$section eq "" || ![regexp {^\s+spare_c\d+_dff\d/CLK$} $line]} {
            lappend faults "$section [string trim $line]"
        }
    }
    if {[llength $faults]} {
        error "unconstrained or unclocked endpoints:\n[join [lrange $faults 0 9] \n]"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set inst
    }]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$inst getOrient] ne $::ram_orient} {
            error "macro $name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
    return [llength $macros]
}

# the layout tool's hook, last, so that it can set what the stages above leave to it
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}
