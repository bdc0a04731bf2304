source [file join [file dirname [info script]] config.tcl]
set out_db [env_or OUT_DB $build_dir/2_floorplan.odb]
file mkdir $build_dir

# views, netlist and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
# a DEF at the default 100 units a micron would round the 54 nm site and the 24 nm pins
$block setDefUnits $dbu

proc um {value} {
    expr {$value / double($::dbu)}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline is the one derived at the RTL freeze. The derivation from this synthesis is
# printed beside it, with the starting utilization that the fixed outline gives.
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
# an even row count keeps the M1 and M2 rails on their 0.54 um pitch
set derived_height [snap [expr {sqrt($derived_area / $aspect_ratio)}] [expr {2 * $row_height}]]
set derived_width  [snap [expr {$derived_area / $derived_height}] $site_width]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derived outline %.3f x %.3f um" \
    $cell_area $macro_area $derived_width $derived_height]
puts [format "floorplan: outline %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $track_script

# macros
proc find_macros {master hier} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $hier* [$inst getName]]} continue
        $inst getName
    }]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

set buffer_rams   [find_macros $buffer_ram $buffer_ram_hier]
set template_rams [find_macros $template_ram $template_ram_hier]
if {[llength $buffer_rams] != 4 || [llength $template_rams] != 2} {
    error "expected four $buffer_ram under $buffer_ram_hier and two $template_ram under $template_ram_hier,\
        found [llength $buffer_rams] and [llength $template_rams]"
}

set control_x [snap [expr {$die_width * (1.0 - $control_share)}] $site_width]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# the buffer RAMs end at the control field, each with its pin channel on its west side
lassign [master_size $buffer_ram] ram_width ram_height
set ram_step [snap_up [expr {$ram_width + 2 * $macro_halo + $pin_channel}] $site_width]
set east_x [expr {floor(($control_x - $macro_halo - $ram_width) / $site_width) * $site_width}]
set index 0
foreach name $buffer_rams {
    set x [expr {$east_x - (3 - $index) * $ram_step}]
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $ram_orient
    incr index
}

# the template RAMs start at the west end of the control field
lassign [master_size $template_ram] file_width file_height
set file_step [snap_up [expr {$file_width + 2 * $macro_halo + $pin_channel}] $site_width]
set west_x [snap_up [expr {$control_x + $pin_channel + $macro_halo}] $site_width]
set index 0
foreach name $template_rams {
    set x [expr {$west_x + $index * $file_step}]
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $ram_orient
    incr index
}

foreach name [concat $buffer_rams $template_rams] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s at %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
check_macros

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# a short row piece beside a macro can be left without a tap, so one is added at its west end
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set location [$inst getLocation]
    dict lappend taps_by_row [lindex $location 1] [lindex $location 0]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        set xs [dict get $taps_by_row [$box yMin]]
    }
    set covered 0
    foreach x $xs {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "taps: $added added in row pieces that tapcell left bare"

# lane columns of equal free area
set macro_boxes [lmap name [concat $buffer_rams $template_rams] {
    set box [[$block findInst $name] getBBox]
    list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box xMax]] + $macro_halo}] \
        [expr {[um [$box yMax]] + $macro_halo}]
}]
proc free_height {x} {
    set free [expr {$::core_y1 - $::core_y0}]
    foreach box $::macro_boxes {
        lassign $box x0 x1 top
        if {$x >= $x0 && $x < $x1} {
            set free [expr {$free - ($top - $::core_y0)}]
        }
    }
    return $free
}
# lanes 0 to 4 share the field west of the RAM row and lanes 5 to 7 the field above it
proc column_edges {low high count} {
    set steps [expr {int(round(($high - $low) / $::site_width))}]
    set total 0.0
    for {set step 0} {$step < $steps} {incr step} {
        set total [expr {$total + [free_height [expr {$low + ($step + 0.5) * $::site_width}]] * $::site_width}]
    }
    set edges {}
    set running 0.0
    set column 1
    for {set step 0} {$step < $steps && $column < $count} {incr step} {
        set running [expr {$running + [free_height [expr {$low + ($step + 0.5) * $::site_width}]] * $::site_width}]
        if {$running >= $column * $total / $count} {
            lappend edges [expr {$low + ($step + 1) * $::site_width}]
            incr column
        }
    }
    list $edges [expr {$total / $count}]
}
set ram_row_west [expr {[lindex $macro_boxes 0 0] + $macro_halo}]
lassign [column_edges $core_x0 $ram_row_west [expr {$lanes - $ram_lanes}]] west_edges west_free
lassign [column_edges $ram_row_west $control_x $ram_lanes] ram_edges ram_free
set lane_edges [concat $core_x0 $west_edges $ram_row_west $ram_edges $control_x]
for {set lane 0} {$lane < $lanes} {incr lane} {
    puts [format "lane %d column %.3f to %.3f um, %.1f um wide, free area %.1f um2" $lane \
        [lindex $lane_edges $lane] [lindex $lane_edges $lane+1] \
        [expr {[lindex $lane_edges $lane+1] - [lindex $lane_edges $lane]}] \
        [expr {$lane < $lanes - $ram_lanes ? $west_free : $ram_free}]]
}

# local utilization of each lane column, from its registers and the logic of their input cones
proc register_lane {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane] ||
        [regexp {^u_blend\.g_slice\[(\d+)\]\.u_slice\.} $name -> lane]} {
        return $lane
    }
    if {[regexp {^u_out_fifo\.(g_entry\[\d+\]\.entry_data|pred_data)\[(\d+)\]} $name -> register bit]} {
        return [expr {$bit / 10}]
    }
    return -1
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} [$master getName]]}
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set lane_area [lrepeat $lanes 0.0]
set owned [dict create]
set frontier [lrepeat $lanes {}]
foreach inst [$block getInsts] {
    set lane [register_lane [$inst getName]]
    if {$lane < 0 || [is_logic $inst]} continue
    lset lane_area $lane [expr {[lindex $lane_area $lane] + [cell_area $inst]}]
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lset frontier $lane [concat [lindex $frontier $lane] [list [$data getNet]]]
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set nets [lindex $frontier $lane]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $owned $inst] || ![is_logic $inst]} continue
            dict set owned $inst $lane
            lset lane_area $lane [expr {[lindex $lane_area $lane] + [cell_area $inst]}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set free [expr {$lane < $lanes - $ram_lanes ? $west_free : $ram_free}]
    puts [format "lane %d: %.1f um2 of cells in %.1f um2 of free column, local utilization %.1f%%" \
        $lane [lindex $lane_area $lane] $free [expr {100.0 * [lindex $lane_area $lane] / $free}]]
}

# pins
set pin_order {}
set handle [open $pin_order_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge group port
    dict lappend pin_order $edge [list $group $port]
}
close $handle

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set listed [concat {*}[lmap {edge pins} $pin_order { lmap pin $pins { lindex $pin 1 } }]]
if {[lsort $ports] ne [lsort $listed]} {
    error "pin-order file and netlist ports differ"
}

proc track_coords {layer_name axis low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    lmap coord $coords {
        set coord [um $coord]
        if {$coord < $low || $coord > $high} continue
        set coord
    }
}

# north pins stay off the M5 power straps, whose pairs repeat from the west edge of the core
proc clear_of_straps {x} {
    set pair [expr {2 * $::m5_width + $::m5_spacing}]
    set local [expr {fmod($x - $::core_x0 - $::m5_offset + $::m5_width / 2, $::m5_pitch)}]
    if {$local < 0} {
        set local [expr {$local + $::m5_pitch}]
    }
    set margin [expr {$::pin_strap_clearance + 0.012}]
    expr {$local > $pair + $margin && $local < $::m5_pitch - $margin}
}

# pins are spread evenly over the free tracks of their span
proc spread {coords count} {
    set coords [lsort -real $coords]
    set total [llength $coords]
    if {$total < $count} {
        error "$count pins for $total free tracks"
    }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $coords [expr {int(($index + 0.5) * $total / $count)}]]
    }
    return $chosen
}

set north_groups {}
foreach pin [dict get $pin_order north] {
    dict lappend north_groups [lindex $pin 0] [lindex $pin 1]
}
dict for {group names} $north_groups {
    if {[regexp {^lane(\d+)$} $group -> lane]} {
        set low  [lindex $lane_edges $lane]
        set high [lindex $lane_edges $lane+1]
    } else {
        set low  $control_x
        set high $core_x1
    }
    set tracks [lmap x [track_coords $north_pin_layer x $low $high] {
        if {![clear_of_straps $x]} continue
        set x
    }]
    foreach name $names x [spread $tracks [llength $names]] {
        place_pin -pin_name $name -layer $north_pin_layer \
            -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    }
}

set west_names [lmap pin [dict get $pin_order west] { lindex $pin 1 }]
set tracks [track_coords $west_pin_layer y [expr {$core_y0 + 0.5}] [expr {$core_y1 - 0.5}]]
set ys [lreverse [spread $tracks [llength $west_names]]]
foreach name $west_names y $ys {
    place_pin -pin_name $name -layer $west_pin_layer \
        -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
}

# geometry for the slice placement and the floorplan check
set handle [open $geometry_file w]
puts $handle [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "site %.3f %.3f" $site_width $row_height]
puts $handle [format "cell_area %.3f" $cell_area]
puts $handle [format "macro_area %.3f" $macro_area]
puts $handle "utilization $utilization"
puts $handle "halo $macro_halo"
puts $handle "channel_width $pin_channel"
puts $handle "control $control_x $core_x1"
for {set lane 0} {$lane < $lanes} {incr lane} {
    puts $handle [format "lane %d %.3f %.3f" $lane [lindex $lane_edges $lane] [lindex $lane_edges $lane+1]]
}
foreach name [concat $buffer_rams $template_rams] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $handle [format "macro %s %s %.3f %.3f %.3f %.3f %s" $name [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
close $handle

check_constraints
write_db $out_db
write_def [file rootname $out_db].def
