# Metal-only ECO on a released routed layout with spare cells
foreach library $::env(METAL_ECO_LIBRARIES) {
    read_liberty $library
}
read_db $::env(METAL_ECO_BASE_ODB)
set block [ord::get_db_block]

# The router needs the cells' timing views and the constraints to reach pins that it routed before. Without them
# it left opens on pins that the full route had reached.
read_sdc $::env(METAL_ECO_BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl

proc fail {message} {
    puts "metal eco: FAIL $message"
    exit 1
}

# Spare record of the release
set spares [dict create]
set record [open $::env(METAL_ECO_SPARES)]
gets $record header
if {[lrange [split $header \t] 0 3] ne {name master kind group}} {
    fail "$::env(METAL_ECO_SPARES) has no spare record header"
}
while {[gets $record line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] name master kind group
    dict set spares $name [list $master $kind $group]
}
close $record
if {[dict size $spares] == 0} {
    fail "no spares in $::env(METAL_ECO_SPARES)"
}

proc find_pin {text line_number} {
    set slash [string last / $text]
    if {$slash < 1} {
        fail "line $line_number: $text is not INSTANCE/PIN"
    }
    set inst [[ord::get_db_block] findInst [string range $text 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        fail "line $line_number: no instance [string range $text 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "line $line_number: [[$inst getMaster] getName] has no pin [string range $text [expr {$slash + 1}] end]"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        fail "line $line_number: $text is a supply pin"
    }
    return $iterm
}

proc find_net {name line_number} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "line $line_number: no net $name (declare a new one with 'net $name')"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        fail "line $line_number: $name is a supply net"
    }
    return $net
}

# Spares and tie nets are dont_touch, so the flag is lifted for the change and put back afterwards.
set flags [dict create]
proc touch_inst {inst} {
    global flags
    set key "inst [$inst getName]"
    if {![dict exists $flags $key]} {
        dict set flags $key [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
}
proc touch_net {net} {
    global flags touched
    set key "net [$net getName]"
    if {![dict exists $flags $key]} {
        dict set flags $key [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    dict set touched [$net getName] 1
}

proc move_pin {iterm net} {
    global changed_pins
    touch_inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        touch_net $net
        $iterm connect $net
    }
    dict set changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
}

proc spare_inverter {name line_number} {
    global spares
    if {![dict exists $spares $name]} {
        fail "line $line_number: $name is not in the spare record"
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "line $line_number: spare $name is not in the layout"
    }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_inv_* $master]} {
        fail "line $line_number: $name is a $master, not an inverter"
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[$input getNet] eq "NULL" || ![string match spare_*_low_* [[$input getNet] getName]]} {
        fail "line $line_number: spare $name is already in use"
    }
    if {[$output getNet] ne "NULL"} {
        fail "line $line_number: spare $name already drives [[$output getNet] getName]"
    }
    return $inst
}

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr count
        }
    }
    return $count
}

set touched [dict create]
set changed_pins [dict create]
set new_nets {}

# Incremental routing starts ahead of the edits, so that the router sees every connection that they change.
global_route -start_incremental

# Changes
set changes [open $::env(METAL_ECO_CHANGES)]
set line_number 0
set edits 0
while {[gets $changes line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    switch -- $command {
        net {
            if {[llength $words] != 2} { fail "line $line_number: net NAME" }
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                fail "line $line_number: net $name exists already"
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
            touch_net $net
        }
        connect {
            if {[llength $words] != 3} { fail "line $line_number: connect INSTANCE/PIN NET" }
            set iterm [find_pin [lindex $words 1] $line_number]
            set net [find_net [lindex $words 2] $line_number]
            if {[$iterm getNet] eq $net} {
                fail "line $line_number: [lindex $words 1] is on [lindex $words 2] already"
            }
            move_pin $iterm $net
        }
        disconnect {
            if {[llength $words] != 2} { fail "line $line_number: disconnect INSTANCE/PIN" }
            set iterm [find_pin [lindex $words 1] $line_number]
            if {[$iterm getNet] eq "NULL"} {
                fail "line $line_number: [lindex $words 1] is on no net"
            }
            move_pin $iterm NULL
        }
        redrive {
            # The net keeps its driver and gains the first inverter. Every load moves behind the second one.
            if {[llength $words] != 4} { fail "line $line_number: redrive NET INVERTER INVERTER" }
            lassign $words - name first_name second_name
            set net [find_net $name $line_number]
            if {[llength [$net getBTerms]] > 0} {
                fail "line $line_number: $name reaches a port"
            }
            if {[driver_count $net] != 1} {
                fail "line $line_number: $name has [driver_count $net] drivers"
            }
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set iterm
            }]
            if {[llength $loads] == 0} {
                fail "line $line_number: $name has no load"
            }
            set first [spare_inverter $first_name $line_number]
            set second [spare_inverter $second_name $line_number]
            if {$first eq $second} {
                fail "line $line_number: the two inverters are one cell"
            }
            set middle [odb::dbNet_create $block ${first_name}_y]
            set output [odb::dbNet_create $block ${second_name}_y]
            foreach new [list $middle $output] {
                if {$new eq "NULL"} { fail "line $line_number: ${first_name}_y or ${second_name}_y exists already" }
                $new setSigType SIGNAL
                lappend new_nets [$new getName]
                touch_net $new
            }
            move_pin [$first findITerm A] $net
            move_pin [$first findITerm Y] $middle
            move_pin [$second findITerm A] $middle
            move_pin [$second findITerm Y] $output
            foreach load $loads {
                move_pin $load $output
            }
        }
        default {
            fail "line $line_number: unknown command $command"
        }
    }
    incr edits
}
close $changes
if {$edits == 0} {
    fail "no change in $::env(METAL_ECO_CHANGES)"
}

# Every net that the change touched has one driver, and no input that it touched is left open.
dict for {name -} $touched {
    set net [$block findNet $name]
    set drivers [driver_count $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$drivers > 1} {
        fail "$name has $drivers drivers"
    }
    if {$drivers == 0 && $pins > 0} {
        fail "$name has loads and no driver"
    }
}
dict for {pin iterm} $changed_pins {
    if {[$iterm getNet] eq "NULL" && [$iterm getIoType] eq "INPUT"} {
        fail "$pin is an input left open"
    }
}

dict for {key value} $flags {
    lassign $key kind name
    if {$kind eq "inst"} {
        [$block findInst $name] setDoNotTouch $value
    } elseif {[$block findNet $name] ne "NULL"} {
        [$block findNet $name] setDoNotTouch $value
    }
}

# Routing of the touched nets
# Their old wires go, so the router builds them from fresh guides. It may also move the wires of their neighbours.
dict for {name -} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
# METAL_ECO_ROUTE_ARGS keeps the router from curing antennas with new cells.
detailed_route -output_drc $::env(METAL_ECO_WORK)/router_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(METAL_ECO_ROUTE_ARGS)
set antennas [check_antennas -report_file $::env(METAL_ECO_WORK)/antenna.rpt]

# Results
set unrouted {}
set listing [open $::env(METAL_ECO_WORK)/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
    puts $listing $name
}
close $listing
set violations 0
if {[file exists $::env(METAL_ECO_WORK)/router_drc.rpt]} {
    set report [open $::env(METAL_ECO_WORK)/router_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "metal eco: $edits changes, [llength $new_nets] new nets, [dict size $touched] nets touched,\
      $violations router violations, $antennas antenna violations, [llength $unrouted] touched nets without wire"
if {$violations > 0 || $antennas > 0 || [llength $unrouted] > 0} {
    fail "the routing is not clean ([join $unrouted { }])"
}
write_db $::env(METAL_ECO_OUT_ODB)
puts "metal eco: PASS"
