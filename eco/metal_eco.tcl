source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set in_db     $::env(IN_DB)
set edits     $::env(ECO_EDITS)
set out_def   $::env(OUT_DEF)
set eco_layers [env_or ECO_LAYERS M2-M4]

set_thread_count $route_threads
read_db $in_db
set block [ord::get_db_block]

# connection edits
proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on $inst_name"
    }
    return $iterm
}

# spares and their tie nets are dont_touch, so each is released for the edit and kept again after it
proc eco_edit {iterm action args} {
    set inst [$iterm getInst]
    set objects [list $inst]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    lappend objects {*}$args
    set kept [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $iterm $action {*}$args
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

proc eco_disconnect {inst_name pin} {
    eco_edit [eco_iterm $inst_name $pin] disconnect
}

proc eco_connect {inst_name pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
        $net setSigType SIGNAL
    }
    eco_edit [eco_iterm $inst_name $pin] connect $net
}

proc eco_rename {inst_name new_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![$inst rename $new_name]} {
        error "ECO: $inst_name can't be renamed $new_name"
    }
}

source $edits
puts "ECO: [llength $eco_changed_nets] nets changed"

# The changed nets lose their wires. Every other net keeps its shapes as special wiring for this
# session, so that the router sees them as obstructions and routes nothing else.
set changed [dict create]
foreach name $eco_changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: changed net $name is missing"
    }
    dict set changed $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "ECO: block via on [$net getName]"
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO: $held nets held as special wiring"

# route the changed nets alone
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $::env(ECO_DRC) -verbose 1

write_def $out_def
