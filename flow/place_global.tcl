# After global placement
# The spare groups are placed by the positions that global placement gave the logic, and the SRAM read flops are
# held until the spares have been placed around them.
# Corners at 30% density
# The corners in front of the inner SRAM edges (read_flops.tcl) only steer global placement. The spares and the
# legalizer take the rows there as any others.
set corners [lmap blockage [[ord::get_db_block] getBlockages] {expr {[$blockage getMaxDensity] > 0 ? $blockage : [continue]}}]
foreach blockage $corners {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 928 "[llength $corners] corner density limits removed after global placement"

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] release_read_flops.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Clock multiplexer plan
# Off by default (0). Otherwise each test multiplexer is placed in the free row slot nearest to a target and
# LOCKED (FIXED in the DEF) before legalization. With "pins" the target is the pin of its functional clock, which
# keeps the net from the pin to the multiplexer short, since the tree builder neither buffers nor balances that
# net. With "sinks" it is the centroid of the clock pins that the multiplexer drives at global placement (flops,
# clock gates and SRAMs), where the tree builder starts its tree, so no trunk leads from the root to the tree.
# This runs after the spares and the read flops, whose places it must not take.
set clock_mux_plan $::env(CLOCK_MUX_PLAN)
if {$clock_mux_plan ni {0 pins sinks}} { utl::error FLW 965 "CLOCK_MUX_PLAN is '$clock_mux_plan', not 0, pins or sinks" }
if {$clock_mux_plan ne "0"} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($::env(MACRO_HALO) * $micron)}]
    set search [expr {100 * $micron}]

    # Multiplexers and their targets
    set targets {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_([a-z]+)_clock_mux\.} [$inst getName] -> unit]} continue
        set net [[$inst findITerm A0] getNet]
        set bterm [expr {$net eq "NULL" ? "NULL" : [$net get1stBTerm]}]
        if {$bterm eq "NULL" || [$bterm getName] ne "${unit}_clk"} {
            utl::error FLW 960 "[$inst getName] A0 is not on the ${unit}_clk pin"
        }
        if {$clock_mux_plan eq "pins"} {
            set pin [$bterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set sum_x 0.0
            set sum_y 0.0
            set sinks 0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found sink_x sink_y
                if {!$found} { utl::error FLW 961 "[[$iterm getInst] getName] has no placed clock pin" }
                set sum_x [expr {$sum_x + $sink_x}]
                set sum_y [expr {$sum_y + $sink_y}]
                incr sinks
            }
            if {!$sinks} { utl::error FLW 966 "[$inst getName] drives no clock pin" }
            set x [expr {round($sum_x / $sinks)}]
            set y [expr {round($sum_y / $sinks)}]
            utl::info FLW 967 [format "%s drives %d clock pins, centroid (%.2f, %.2f)" [$inst getName] $sinks \
                [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        lappend targets $inst $x $y
    }
    if {[llength $targets] != 9} { utl::error FLW 962 "expected three clock multiplexers, found [expr {[llength $targets] / 3}]" }

    # Held cells, macros with their halo, and blockages
    set obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    foreach {inst target_x target_y} $targets {
        set width [[$inst getMaster] getWidth]
        set best {}
        set best_distance {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set row_y [$row_box yMin]
            if {abs($row_y - $target_y) > $search} continue
            set site [[$row getSite] getWidth]
            set near {}
            foreach box $obstacles {
                lassign $box x0 y0 x1 y1
                if {$y0 < [$row_box yMax] && $y1 > $row_y && $x1 > $target_x - $search && $x0 < $target_x + $search} {
                    lappend near $box
                }
            }
            set first [expr {[$row_box xMin] + (($target_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
            for {set step 0} {$step * $site <= $search} {incr step} {
                set found 0
                foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
                    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                    set free 1
                    foreach box $near {
                        lassign $box x0 y0 x1 y1
                        if {$x < $x1 && $x + $width > $x0} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $x $row_y [$row getOrient]]
                        set best_distance $distance
                    }
                    set found 1
                }
                if {$found} break
            }
        }
        if {$best eq ""} { utl::error FLW 963 "no free row slot within 100 um of the target of [$inst getName]" }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
        utl::info FLW 964 [format "%s placed at (%.2f, %.2f) %s, %.1f um from its target (%s)" [$inst getName] \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient [expr {$best_distance / double($micron)}] $clock_mux_plan]
    }
}
