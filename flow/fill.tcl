source [file join [file dirname [info script]] config.tcl]
set in_db  [env_or IN_DB $build_dir/12_eco.odb]
set out_db [env_or OUT_DB $build_dir/13_fill.odb]

read_libraries
read_db $in_db

# every gap in the rows, taps kept
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

check_supplies
check_macros
write_db $out_db
write_def [file rootname $out_db].def
