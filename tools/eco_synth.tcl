set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count 1

# the spare cells of the base layer are LVT, typical of the slow corner
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# only the functions that a spare cluster holds
set spare_masters [split $env(SPARE_MASTERS) ,]
set barred {}
foreach cell [get_lib_cells */*] {
    if {[lsearch -exact $spare_masters [get_property $cell name]] < 0} {
        lappend barred $cell
    }
}
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $env(PATCH_TOP) $env(PATCH_RTL)
synthesize -goal area
write_netlist $env(PATCH_NETLIST)
report_cell_usage -flat
