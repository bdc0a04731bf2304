source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_def $::env(IN_DEF)

# the spare cells stay fixed and untouched, taken or free
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
write_db $::env(OUT_DB)
