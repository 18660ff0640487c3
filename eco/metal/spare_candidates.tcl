# Nets that two free spare inverters of a nearby group could re-drive, by clock domain
foreach library $::env(METAL_ECO_LIBRARIES) {
    read_liberty $library
}
read_db $::env(METAL_ECO_BASE_ODB)
set block [ord::get_db_block]
read_sdc $::env(METAL_ECO_BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set radius [expr {$::env(METAL_ECO_RADIUS) * [$block getDbUnitsPerMicron]}]
set bucket [expr {100 * [$block getDbUnitsPerMicron]}]

# Groups with two unused inverters, and their centres
set members [dict create]
set record [open $::env(METAL_ECO_SPARES)]
gets $record
while {[gets $record line] >= 0} {
    lassign [split $line \t] name master kind group
    if {$kind ni {inv_0 inv_1}} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
    if {![string match spare_*_low_* [[[$inst findITerm A] getNet] getName]]} continue
    dict lappend members $group $inst
}
close $record
set centres [dict create]
set grid [dict create]
dict for {group insts} $members {
    if {[llength $insts] < 2} continue
    set box [[lindex $insts 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set centres $group [list $x $y]
    dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $group
}
puts "spare candidates: [dict size $centres] groups with two free inverters"

# Nets of logic cells whose every pin lies near one group
# Clock, scan and tie nets and nets to ports are left out, as are nets into a register's clock or scan pins.
set found {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    if {[string match clknet* $name] || [string match spare_* $name]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 6} continue
    set driver ""
    set usable 1
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
            if {[regexp {^sg13g2_(s?df|dl|tie|buf|dly|slgcp|lgcp)} [$master getName]]} {
                set usable 0
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK SCE SCD GATE RESET_B} || [$master getType] eq "BLOCK"} {
            set usable 0
        }
    }
    if {!$usable || $driver eq ""} continue
    set x [[[$driver getInst] getBBox] xMin]
    set y [[[$driver getInst] getBBox] yMin]
    set best ""
    set best_distance $radius
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}]"
            if {![dict exists $grid $key]} continue
            foreach group [dict get $grid $key] {
                lassign [dict get $centres $group] gx gy
                set far 0
                foreach iterm $iterms {
                    set box [[$iterm getInst] getBBox]
                    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy)}]
                    set far [expr {max($far, $distance)}]
                }
                if {$far < $best_distance} {
                    set best $group
                    set best_distance $far
                }
            }
        }
    }
    if {$best eq ""} continue
    lappend found [list $best $best_distance $name $driver]
}

# Clock domain and slack through each net
set listing [open $::env(METAL_ECO_CANDIDATES) w]
puts $listing "group\tdomain\tnet\tdriver\tmaster\tloads\tfarthest_um\tsetup_slack_ns"
set scale [$block getDbUnitsPerMicron]
foreach entry [lsort -real -index 1 $found] {
    lassign $entry group distance name driver
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set clocks {}
    set slack ""
    if {[catch {find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 20 -endpoint_path_count 1} paths]} {
        continue
    }
    foreach path $paths {
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path $side]
            if {$clock ne ""} {
                lappend clocks [get_name $clock]
            }
        }
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    set clocks [lsort -unique [lmap clock $clocks { if {$clock eq "scan_clk"} continue; set clock }]]
    if {[llength $clocks] != 1 || $slack eq ""} continue
    puts $listing [join [list $group [lindex $clocks 0] $name $pin [[[$driver getInst] getMaster] getName] \
        [expr {[llength [[$driver getNet] getITerms]] - 1}] [format %.1f [expr {$distance / double($scale)}]] \
        [format %.3f $slack]] \t]
}
close $listing
