# Port timing at one corner, from the block's abstract and timing model in a small top or flat from its netlist
set kind $::env(MODEL_KIND)
set corner $::env(MODEL_CORNER)
set design $::env(DESIGN_NAME)
set top ${design}_top
set loaded {}

proc read_input {command path} {
    global loaded
    $command $path
    lappend loaded $path
}

read_input read_lef $::env(TECH_LEF)
if {$kind eq "model"} {
    read_input read_lef $::env(MODEL_LEF)
    read_input read_liberty $::env(MODEL_LIBERTY)

    # Top of one instance, its ports named and sized as the abstract's signal pins
    set widths [dict create]
    set directions [dict create]
    foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$mterm getIoType]]
        if {![dict exists $widths $name] || $bit >= [dict get $widths $name]} {
            dict set widths $name [expr {$bit + 1}]
        }
    }
    set lines [list "module $top ([join [dict keys $widths] {, }]);"]
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend lines "  [dict get $directions $name] $range$name;"
    }
    lappend lines "  $design u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
    lappend lines endmodule
    set file [open $::env(MODEL_TOP) w]
    puts $file [join $lines \n]
    close $file
    read_input read_verilog $::env(MODEL_TOP)
    link_design $top
} else {
    foreach lef $::env(MODEL_LEFS) {
        read_input read_lef $lef
    }
    foreach library $::env(MODEL_LIBRARIES) {
        read_input read_liberty $library
    }
    read_input read_verilog $::env(MODEL_NETLIST)
    link_design $design
    read_input read_spef $::env(MODEL_SPEF)
}

# Clocks, mode and loads of the resolved constraints
# Every functional port is then timed from its own clock at zero delay, without uncertainty or derates, so that the
# slack gives the port's own figure. The scan ports are left out because this mode holds them off.
set ports {}
set derates {}
set drives {}
set file [open $::env(MODEL_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_case_analysis|set_load) } $line]} {
        eval $line
    } elseif {[regexp {^set_timing_derate } $line]} {
        lappend derates $line
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> direction clock port]} {
        if {![string match scan_* $port]} {
            dict set ports $port [list $direction $clock]
        }
    } elseif {[regexp {^(set_input_transition|set_driving_cell) .*\[get_ports \{(\S+)\}\]} $line -> command port]} {
        dict set drives $port $command $line
    }
}
close $file
lappend loaded $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}
if {![dict size $clock_ports]} {
    error "model check: no clock port in $::env(MODEL_SDC)"
}

# Clock port transitions of the constraints
# This session only records the slew at each clock port, which the model and flat sessions then set on the port. A
# port's own set_input_transition comes first, then its driving cell into the port's load. The driving cell stays
# out of the other sessions, because the timer also adds the cell's delay to the clock and keeps the cell once set.
if {$kind eq "transitions"} {
    set out [open $::env(MODEL_OUT) w]
    puts $out "# tool,OpenROAD [ord::openroad_version]"
    foreach path $loaded {
        puts $out "# loaded,$path"
    }
    set found {}
    dict for {port clock} $clock_ports {
        if {[dict exists $drives $port set_input_transition]} {
            set line [dict get $drives $port set_input_transition]
            set source "set_input_transition"
        } elseif {[dict exists $drives $port set_driving_cell]} {
            set line [dict get $drives $port set_driving_cell]
            set cell ""
            set pin ""
            set driver_rise 0
            set driver_fall 0
            regexp {\-lib_cell (\S+)} $line -> cell
            regexp {\-pin \{?(\w+)} $line -> pin
            regexp {\-input_transition_rise ([0-9.]+)} $line -> driver_rise
            regexp {\-input_transition_fall ([0-9.]+)} $line -> driver_fall
            set source [format "set_driving_cell %s/%s from %.3f/%.3f ns into the port's load" \
                $cell $pin $driver_rise $driver_fall]
        } else {
            error "model check: the constraints give clock port $port no transition"
        }
        eval $line
        dict set found $port $source
    }
    dict for {port source} $found {
        set rise [get_property [get_ports $port] slew_max_rise]
        set fall [get_property [get_ports $port] slew_max_fall]
        puts $out [join [list "# transition" $corner $port [dict get $clock_ports $port] \
            [format %.4f $rise] [format %.4f $fall] $source] ,]
    }

    # Select slew at each clock multiplexer, flat
    set selects [get_pins -quiet {*_clock_mux.u_cell/S}]
    if {![llength $selects]} {
        error "model check: no clock multiplexer select pin found"
    }
    foreach pin $selects {
        puts $out [join [list "# select" $corner [get_full_name $pin] \
            [format %.4f [get_property $pin slew_max_rise]] [format %.4f [get_property $pin slew_max_fall]]] ,]
    }
    close $out
    exit
}

dict for {port entry} $ports {
    lassign $entry direction clock
    set_${direction}_delay 0 -clock $clock [get_ports $port]
}

proc worst_slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Setup and hold before the clock edge at the clock pin, and clock to output, in ns
proc measure {name transition out} {
    global ports corner
    dict for {port entry} $ports {
        lassign $entry direction clock
        set period [get_property [get_clocks $clock] period]
        if {$direction eq "input"} {
            set late [worst_slack_of -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
            set early [worst_slack_of -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
            set figures [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
        } else {
            set late [worst_slack_of -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
            set early [worst_slack_of -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
            set figures [list clock_to_output_max [expr {$late eq "" ? "" : $period - $late}] clock_to_output_min $early]
        }
        foreach {check value} $figures {
            puts $out [join [list $name $corner $transition $port $clock $check \
                [expr {$value eq "" ? "" : [format %.4f $value]}]] ,]
        }
    }
}

# Clock transitions of the transition session
set transitions {}
set file [open $::env(MODEL_TRANSITIONS)]
foreach line [split [read $file] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "# transition" && [lindex $fields 1] eq $corner} {
        dict set transitions [lindex $fields 2] [lrange $fields 4 5]
    }
}
close $file
lappend loaded $::env(MODEL_TRANSITIONS)
foreach port [dict keys $clock_ports] {
    if {![dict exists $transitions $port]} {
        error "model check: no $corner transition for clock port $port in $::env(MODEL_TRANSITIONS)"
    }
}

proc set_clock_transitions {} {
    global transitions
    dict for {port values} $transitions {
        lassign $values rise fall
        set_input_transition -rise $rise [get_ports $port]
        set_input_transition -fall $fall [get_ports $port]
    }
}

set out [open $::env(MODEL_OUT) w]
puts $out "# tool,OpenROAD [ord::openroad_version]"
foreach path $loaded {
    puts $out "# loaded,$path"
}
if {$kind eq "model"} {
    measure model zero $out
    set_clock_transitions
    measure model constraints $out
} else {
    measure flat zero $out

    # Flat once more with the constraints' derates
    foreach line $derates {
        eval $line
    }
    measure flat_ocv zero $out
    set_clock_transitions
    measure flat_ocv constraints $out
    unset_timing_derate
    measure flat constraints $out
}
close $out
