# Scan chains by location
# Six chains on core_clk, one on adc_clk and one on cfg_clk, so no chain crosses a domain and none needs a lockup
# latch. Each domain's flops are cut into vertical strips, one a chain, and a chain runs north along the west half
# of its strip and back south along the east half, so it starts and ends near the test pins on the south edge.
# The stages of a synchronizer stay together in their chain, so a first stage feeds only its second stage.
set ::scan_block [ord::get_db_block]
set ::scan_domain_of_net [dict create]
set scan_chains {core_clk 6 adc_clk 1 cfg_clk 1}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# The clock port that a clock net comes from, through buffers, clock gates and the test multiplexers
proc clock_domain {net} {
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[dict exists $::scan_domain_of_net $name]} { return [dict get $::scan_domain_of_net $name] }
    set driver [driver_of $net]
    set domain ""
    if {$driver eq "NULL"} {
    } elseif {[string match *dbBTerm* $driver]} {
        set domain [$driver getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "S"} continue
                set found [clock_domain [$iterm getNet]]
                if {$found ne "" && $found ne "scan_clk"} { set domain $found }
            }
        }
    }
    dict set ::scan_domain_of_net $name $domain
    return $domain
}

# The flops and ports behind a net, through up to two small gates such as a synchronous reset's AND
proc sources_behind {net depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    if {[string match *dbBTerm* $driver]} { return [list $driver] }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return [list $inst] }
    set inputs [input_nets $inst]
    if {$depth == 0 || [llength $inputs] > 2} { return {} }
    set found {}
    foreach input $inputs { lappend found {*}[sources_behind $input [expr {$depth - 1}]] }
    return $found
}

# The flops that a net feeds through up to two small gates, and whether anything else reads it
proc flop_loads {net depth} {
    set flops {}
    set other [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend flops $inst } else { set other 1 }
            continue
        }
        set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}}]
        if {$depth == 0 || [llength [input_nets $inst]] > 2 || [llength $outputs] != 1} {
            set other 1
            continue
        }
        lassign [flop_loads [lindex $outputs 0] [expr {$depth - 1}]] more more_other
        lappend flops {*}$more
        if {$more_other} { set other 1 }
    }
    list $flops $other
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by domain
set flops [dict create]
foreach inst [$::scan_block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $domain]} {
        utl::error FLW 920 "[$inst getName] is clocked from '$domain', which has no scan chain"
    }
    dict lappend flops $domain $inst
}

# Synchronizer stages
# A first stage takes a reset pin or a flop of another domain into D, at most through a reset gate, and each
# further stage is the one flop that the stage before feeds.
set follower [dict create]
set is_first [dict create]
foreach {domain insts} $flops {
    foreach inst $insts {
        set foreign 0
        foreach source [sources_behind [[$inst findITerm D] getNet] 2] {
            if {[string match *dbBTerm* $source]} {
                if {[string match *_rst_n [$source getName]]} { set foreign 1 }
            } elseif {[clock_domain [[$source findITerm CLK] getNet]] ne $domain} {
                set foreign 1
            }
        }
        if {!$foreign} continue
        dict set is_first [$inst getName] 1
        set stage $inst
        while {[set q [[$stage findITerm Q] getNet]] ne "NULL"} {
            lassign [flop_loads $q 2] loads other
            if {$other || [llength [lsort -unique $loads]] != 1} break
            set next [lindex $loads 0]
            if {[clock_domain [[$next findITerm CLK] getNet]] ne $domain || [dict exists $follower [$next getName]]} break
            dict set follower [$stage getName] $next
            set stage $next
        }
    }
}

# Chain ends
# A chain also does not end on a flop that takes data from another domain a few gates deep, such as the
# bridge's captured read data, because after repair buffers the rule above no longer sees those as first stages.
proc cone_sources {net depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    if {[string match *dbBTerm* $driver]} { return [list $driver] }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return [list $inst] }
    if {$depth == 0} { return {} }
    set found {}
    foreach input [input_nets $inst] { lappend found {*}[cone_sources $input [expr {$depth - 1}]] }
    return $found
}
set tail_unsafe [dict create]
foreach {domain insts} $flops {
    foreach inst $insts {
        foreach source [cone_sources [[$inst findITerm D] getNet] 3] {
            if {[string match *dbBTerm* $source]} {
                if {[string match *_rst_n [$source getName]]} { dict set tail_unsafe [$inst getName] 1 }
            } elseif {[clock_domain [[$source findITerm CLK] getNet]] ne $domain} {
                dict set tail_unsafe [$inst getName] 1
            }
        }
    }
}

# A unit is a lone flop or a run of synchronizer stages, placed at its last stage
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set stitched 0
set chain 0
foreach {domain count} $scan_chains {
    set units {}
    set followed [dict create]
    dict for {name next} $follower { dict set followed [$next getName] 1 }
    foreach inst [dict get $flops $domain] {
        if {[dict exists $followed [$inst getName]]} continue
        set unit [list $inst]
        while {[dict exists $follower [[lindex $unit end] getName]]} {
            lappend unit [dict get $follower [[lindex $unit end] getName]]
        }
        lassign [center [lindex $unit end]] x y
        lappend units [list $x $y $unit]
    }

    # Strips of equal count from west to east
    set units [lsort -integer -index 0 $units]
    set total [llength $units]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $units $first $last]
        set half [expr {[llength $members] / 2}]
        set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set entries [concat $north $south]
        for {set tail [expr {[llength $entries] - 1}]} {$tail >= 0} {incr tail -1} {
            set tail_name [[lindex $entries $tail 2 end] getName]
            if {![dict exists $is_first $tail_name] && ![dict exists $tail_unsafe $tail_name]} break
        }
        if {$tail >= 0} {
            set entries [concat [lreplace $entries $tail $tail] [list [lindex $entries $tail]]]
        }
        set order {}
        foreach entry $entries { lappend order {*}[lindex $entry 2] }

        # Stitch from scan_in to scan_out
        set scan_in [$::scan_block findBTerm "scan_in\[$chain\]"]
        set scan_out [$::scan_block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::scan_block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::scan_block "scan_chain${chain}_[$inst getName]"]
                $q connect $net
            }
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
        $scan_out connect $net
        if {[dict exists $is_first [[lindex $order end] getName]]} {
            utl::error FLW 921 "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
        }
        puts $report "chain $chain $domain [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
        incr stitched [llength $order]
        incr chain
    }
}
close $report
utl::info FLW 922 "$stitched scan flops stitched into $chain chains, [dict size $is_first] synchronizer first stages, [dict size $follower] of them kept with their next stage"
