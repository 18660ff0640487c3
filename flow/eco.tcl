# ECO round on the routed layout, under the constraints of one mode
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBRARIES) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBRARIES) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Layers, wire values and cells as the flow has them
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics and constraints
source $::env(PROJECT_ROOT)/flow/eco_parasitics.tcl
eco_parasitics $::env(ECO_SPEF) {slow fast}
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Both corners are loaded here, so these figures are only a guide for the log. The stage judges the result with
# one corner a session.
proc round_figures {when} {
    puts "ECO $when: setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]\
          slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
          fanout [sta::max_fanout_violation_count]"
}
round_figures before

# Signal pins of a cell and their nets
proc connections {inst} {
    lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        list [[$iterm getMTerm] getName] [$net getName]
    }
}

# Layout as routed
# Fill and decap cells go, so that new and resized cells find room beside their neighbours.
remove_fillers
set masters [dict create]
set places [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [$inst getLocation]
    dict set pins $name [connections $inst]
}
set wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires [$net getName] [$wire getLength]
    }
}

global_route -start_incremental

# Netlist edits of a later ECO
if {$::env(ECO_EDIT_TCL) ne ""} {
    source $::env(ECO_EDIT_TCL)
    round_figures "after the edits"
}

# Slew, capacitance and fanout
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
    round_figures "after electrical repair"
}

# Slew at the SRAM inputs
# repair_design sizes a driver against the limits of its own pins, so a gate that drives an SRAM input over that
# input's lower limit (0.595 ns) stays, as A_ADDR[3] of the coefficient memory of channel 3 did on runs r43 and r45.
# The driver of each such pin is sized up by one drive strength here.
proc macro_slew_pins {} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set iterms {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend iterms [$inst findITerm $pin] }
        }
    }
    return $iterms
}

set macro_pins [macro_slew_pins]
foreach iterm $macro_pins {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
        utl::error FLW 971 "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set master [[$driver getMaster] getName]
    set larger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
        foreach candidate {2 4 8 16} {
            set name $stem$candidate
            if {$candidate > $strength && [[ord::get_db] findMaster $name] ne "NULL" && $name ni $::env(DONT_USE_CELLS)} {
                set larger $name
                break
            }
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$larger ne ""} {
        replace_cell [$driver getName] $larger
        utl::info FLW 970 "[$driver getName] $master to $larger for the slew at $pin_name"
    } else {
        # The library has no stronger twin of this gate (sg13g2_a221oi_1), so a buffer drives the pin instead.
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
            utl::error FLW 972 "pin $pin_name not found"
        }
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name eco_slew -net_name eco_slew_net
        utl::info FLW 970 "a sg13g2_buf_4 after [$driver getName] ($master) for the slew at $pin_name"
    }
}
if {[llength $macro_pins]} {
    round_figures "after sizing at the SRAM inputs"
}

# Setup, by sizing alone first, then with buffers
# Changes to the clock trees and removal of buffers are left out, so every change is a resized or an added cell. The
# repair aims above the margin by the allowance, because its own timing reads the changed nets before they are
# routed again.
set setup_target [expr {$setup_margin + $::env(ECO_SETUP_ALLOWANCE)}]
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_target -sequence "sizeup" -skip_last_gasp
    round_figures "after setup sizing"
}
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_target -sequence "sizeup,buffer" -skip_last_gasp -skip_buffer_removal
    round_figures "after setup buffering"
}

# Hold
# ECO_HOLD_REPAIR_ARGS holds the layout tool's own options that keep the repair to the ends that miss. The repair
# aims above the margin by its allowance, as for setup.
set hold_target [expr {$hold_margin + $::env(ECO_HOLD_ALLOWANCE)}]
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_target -skip_last_gasp {*}$::env(ECO_HOLD_REPAIR_ARGS)
    round_figures "after hold repair"
}

# Changed cells
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $pins $name] ne [connections $inst]} {
        dict set changed $name $inst
    }
}
set removed [lmap name [dict keys $masters] { if {[$block findInst $name] ne "NULL"} continue; set name }]

# Legal places for the changed cells
# Every other cell is held LOCKED, so only new and resized cells move, and they go to the nearest free sites.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# List of changes, places in um
# A resized cell that outgrew its gap has moved to the nearest legal place. A cell that the repair pushed aside to
# make room counts as changed too.
proc microns {location} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    format "%.2f %.2f" [expr {[lindex $location 0] / double($scale)}] [expr {[lindex $location 1] / double($scale)}]
}
set changes [open $::env(ECO_CHANGES) a]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [microns [$inst getLocation]]
    if {![dict exists $masters $name]} {
        puts $changes "added $name $master at $place"
        continue
    }
    if {[dict get $masters $name] ne $master} {
        puts $changes "resized $name [dict get $masters $name] to $master at $place"
    } elseif {[dict exists $changed $name]} {
        puts $changes "reconnected $name"
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
        dict set changed $name $inst
        puts $changes "moved $name from [microns [dict get $places $name]] to $place"
    }
}
foreach name $removed {
    puts $changes "removed $name [dict get $masters $name]"
}

# Nets to route again
# A net is routed again when a cell on it is new, resized or moved, and where a cell was connected anew or removed,
# so are the nets that its pins joined or left. The old wire is removed, so the router builds the net from fresh
# guides.
set touched [dict create]
dict for {name inst} $changed {
    set now [connections $inst]
    set was [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
        set differ [concat [lmap pair $now { if {$pair in $was} continue; set pair }] \
                           [lmap pair $was { if {$pair in $now} continue; set pair }]]
    } else {
        set differ [concat $now $was]
    }
    foreach pair $differ {
        set net [$block findNet [lindex $pair 1]]
        if {$net ne "NULL"} {
            dict set touched [lindex $pair 1] $net
        }
    }
}
foreach name $removed {
    foreach pair [dict get $pins $name] {
        set net [$block findNet [lindex $pair 1]]
        if {$net ne "NULL"} {
            dict set touched [lindex $pair 1] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $changes "rerouted $name"
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_ROUTER_REPORT) -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]

# Wires that the router moved on nets that were not touched
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $wires $name]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$length != [dict get $wires $name]} {
        puts $changes "moved_wire $name"
    }
}

# Fill and supplies
# Removing the fillers took the decap cells too. They go back first, and fill cells take the gaps left.
# The decap cells are four and eight sites wide, so the fill cells narrower than four sites take the rest of a
# gap that is no multiple of four. Without them the placer stops on such a gap (DPL-0002).
set decap_masters [lmap {master capacitance} $::env(DECAP_CELLS) {set master}]
if {[llength $decap_masters]} {
    set decap_width [tcl::mathfunc::min {*}[lmap master $decap_masters {[[ord::get_db] findMaster $master] getWidth}]]
    set narrow_fill [lmap master $::env(FILL_CELLS) {
        expr {[[[ord::get_db] findMaster $master] getWidth] < $decap_width ? $master : [continue]}
    }]
    filler_placement [concat $decap_masters $narrow_fill]
}
filler_placement $::env(FILL_CELLS)
global_connect

# Checks of the result
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        puts $changes "unrouted $name"
        incr unrouted
    }
}
puts $changes "antennas $antennas"
close $changes

# Repair never removes a cell here, so a removal without edits is a fault.
if {[llength $removed] > 0 && $::env(ECO_EDIT_TCL) eq ""} {
    puts "ECO error: [llength $removed] cells removed"
    exit 1
}
write_db $::env(ECO_OUT)
