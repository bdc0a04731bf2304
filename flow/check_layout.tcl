set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
    if {![string match *_FAKE.lib $lib]} {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $env(IN_DB)

set failures {}

# constraints that match nothing
# every query of the constraints must find something, so the queries are wrapped before they are read
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::failures "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $env(SDC)

# unconstrained endpoints
# The spare flops' clock pins are tied low, so they are the only unclocked register pins allowed.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops}
set section ""
foreach line [split $setup_report \n] {
    if {[string match -nocase *warning* $line]} {
        set section $line
        if {![string match "*unclocked register/latch pins*" $line]} {
            lappend failures [string trim $line]
        }
    } elseif {[string match "*unclocked register/latch pins*" $section] && [string trim $line] ne "" &&
              ![regexp {^\s+spare_c\d+_dff\d/CLK$} $line]} {
        lappend failures "unclocked [string trim $line]"
    }
}

# macros: placed and fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[llength $macros] != 6} {
    lappend failures "[llength $macros] macros placed, 6 expected"
}

# supplies: every supply pin on a net, every supply net with wires
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are unconnected"
}
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {[llength [$net getSWires]] == 0} {
        lappend failures "supply net [$net getName] has no wires"
    }
}
if {$supply_nets == 0} {
    lappend failures "no supply net"
}

# standard cells on legal sites
if {[catch {check_placement} message]} {
    lappend failures "illegal placement: $message"
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "layout check of $env(IN_DB) with $env(SDC): [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
