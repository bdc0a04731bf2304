source [file join [file dirname [info script]] config.tcl]
set in_db [env_or IN_DB $build_dir/13_fill.odb]

read_libraries
read_db $in_db

write_abstract_lef $build_dir/$design.lef
write_verilog -remove_cells $fill_cells $build_dir/$design.v
