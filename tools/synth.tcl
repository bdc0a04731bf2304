set design $env(DESIGN)
set build $env(BUILD_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)

# slow corner, LVT and SLVT
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}

# the RAM macros come last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef]
read_lef [glob $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells barred from mapping
# DFFHQx4 has no scan twin, and every flop must swap to SDFH after the floorplan
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
    DFFHQNx*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

read_slang -top $design {*}$env(RTL_FILES)

# the synchronizer stages and the clock gates stay as instantiated
link_design $design
set placed_cells [get_cells -hierarchical {*.u_stage1 *.u_stage2 *.u_icg}]
if {[llength $placed_cells] == 0} {
    error "no instantiated synchronizer or clock-gate cell found"
}
set_dont_touch $placed_cells
puts "kept as instantiated: [llength $placed_cells] synchronizer and clock-gate cells"

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

synthesize -effort high -stages $build/1_synth_stages
write_netlist $env(NETLIST)

# reports
report_results > $build/1_synth_results.txt
report_cell_usage -flat > $build/1_synth_cells.txt
report_checks -path_count 10 > $build/1_synth_paths.txt
report_checks -from [all_registers] -to [all_registers] -path_count 10 > $build/1_synth_paths_internal.txt
report_estimate -path_count 4 > $build/1_synth_estimate.txt
report_check_types > $build/1_synth_limits.txt

# threshold-voltage mix
set total 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $total}]
set report [open $build/1_synth_vt.txt w]
puts $report [format "cells %d\nslvt %d\nslvt_percent %.1f" $total $slvt $share]
close $report
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total $share]
if {$share > 32.0} {
    error [format "SLVT share %.1f%% is above the 32%% limit" $share]
}
