# Placed block against one constraint file, and its macros and supplies
set failures 0

proc fail {message} {
    global failures
    puts "PLACED FAIL $message"
    incr failures
}

# Libraries and database
foreach library $::env(CHECK_LIBRARIES) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints that match nothing
# The timer only warns when a name matches no object or an exception is left with an empty list.
with_output_to_variable sdc_messages {
    read_sdc $::env(CHECK_SDC)
}
puts -nonewline $sdc_messages
set unmatched 0
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        fail "constraint: $line"
        incr unmatched
    }
}
puts "PLACED constraints of [file tail $::env(CHECK_SDC)]: $unmatched unmatched"

# Unconstrained endpoints
# The timer also lists endpoints that only a set_max_delay from an unclocked port reaches, such as the first
# stage of each reset synchronizer. Those have a slack and are timed.
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
set exception_only 0
foreach line [split $setup_messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set slack ""
    if {[llength $pin]} {
        set slack [get_property $pin slack_max]
    }
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr exception_only
    } else {
        if {$unconstrained < 20} {
            fail "unconstrained endpoint $name"
        }
        incr unconstrained
    }
}
if {$unconstrained >= 20} {
    fail "$unconstrained unconstrained endpoints in all"
}
puts "PLACED endpoints: $unconstrained unconstrained, $exception_only timed by a path exception alone"

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "1"} {
    # Macros
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    if {[catch {check_placement -verbose} message]} {
        fail "placement: $message"
    }
    puts "PLACED macros: [llength $macros] checked"

    # Supplies
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open_pins < 20} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr open_pins
            }
        }
    }
    if {$open_pins >= 20} {
        fail "$open_pins supply pins are unconnected in all"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName]} message]} {
                fail "supply [$net getName]: $message"
            }
        }
    }
    puts "PLACED supplies: $open_pins unconnected supply pins"
}

if {$failures} {
    puts "PLACED FAIL: $failures faults"
    exit 1
}
puts "PLACED PASS"
