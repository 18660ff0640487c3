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
    }
}
close $file
lappend loaded $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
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
proc measure {name out} {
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
            puts $out [join [list $name $corner $port $clock $check [expr {$value eq "" ? "" : [format %.4f $value]}]] ,]
        }
    }
}

set out [open $::env(MODEL_OUT) w]
puts $out "# tool,OpenROAD [ord::openroad_version]"
foreach path $loaded {
    puts $out "# loaded,$path"
}
measure $kind $out

# Flat once more with the constraints' derates
if {$kind eq "flat"} {
    foreach line $derates {
        eval $line
    }
    measure flat_ocv $out
}
close $out
