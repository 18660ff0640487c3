# Spare groups
# Each group is two rows of cells, LOCKED from here on (FIXED in the DEF). The combinational spares fill the lower row with the tie
# cells that hold their inputs. The upper row holds a scan flop and a clock gate where the group has them. The flop
# and the clock gate join their domain's clock, and the flop a scan chain, so the clock tree and the stitch must be
# free to connect them. They become dont_touch after the clock tree is built.
set ::spare_block [ord::get_db_block]
set db [ord::get_db]
set micron [$::spare_block getDbUnitsPerMicron]
set core [$::spare_block getCoreArea]
set site_width [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
set tie_low [lindex $::env(SPARE_TIE_LOW) 0]
set tie_low_pin [lindex $::env(SPARE_TIE_LOW) 1]
set tie_high [lindex $::env(SPARE_TIE_HIGH) 0]
set tie_high_pin [lindex $::env(SPARE_TIE_HIGH) 1]
set tie_fanout 8

proc master_width {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 950 "spare master $name not found" }
    return [$master getWidth]
}

# Footprints
set lower_width 0
foreach {kind master} $::env(SPARE_GROUP_CELLS) { incr lower_width [master_width $master] }
set low_pins 0
foreach {kind master} $::env(SPARE_GROUP_CELLS) {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr low_pins }
    }
}
set low_ties [expr {($low_pins + 3 + $tie_fanout - 1) / $tie_fanout}]
if {$low_ties != $::env(SPARE_TIES)} {
    utl::error FLW 955 "a spare group needs $low_ties tie-low cells, planned $::env(SPARE_TIES)"
}
incr lower_width [expr {$low_ties * [master_width $tie_low]}]
set upper_width [expr {[master_width $::env(SPARE_FLOP)] + [master_width $tie_high] + [master_width $::env(SPARE_CLOCK_GATE)]}]
set group_width [expr {max($lower_width, $upper_width)}]

# Free places
# A group needs two abutting row segments that hold its width. Cells that are already held (the SRAM read flops,
# their diodes) and earlier groups are obstacles.
set segments [dict create]
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_obstacles {}
foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::spare_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# The legal place nearest to a point, inside a window
proc find_place {target_x target_y window segments width row_height site_width} {
    lassign $window wx0 wy0 wx1 wy1
    set best {}
    set best_distance {}
    dict for {y lowers} $segments {
        if {$y < $wy0 || $y + 2 * $row_height > $wy1} continue
        set upper_y [expr {$y + $row_height}]
        if {![dict exists $segments $upper_y]} continue
        foreach lower $lowers {
            lassign $lower x0 x1 orient
            foreach upper [dict get $segments $upper_y] {
                lassign $upper upper_x0 upper_x1 upper_orient
                set left [expr {max($x0, $upper_x0, $wx0)}]
                set right [expr {min($x1, $upper_x1, $wx1) - $width}]
                if {$right < $left} continue
                set left [expr {$x0 + (($left - $x0 + $site_width - 1) / $site_width) * $site_width}]
                set centre [expr {int($target_x) - $width / 2}]
                set start [expr {min(max($centre, $left), $right)}]
                set start [expr {$left + (($start - $left) / $site_width) * $site_width}]
                for {set step 0} {$step < 40} {incr step} {
                    set found 0
                    foreach x [list [expr {$start + $step * $site_width * 8}] [expr {$start - $step * $site_width * 8}]] {
                        if {$x < $left || $x > $right} continue
                        if {[overlaps $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} continue
                        set distance [expr {hypot($x + $width / 2 - $target_x, $y + $row_height - $target_y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best [list $x $y $orient $upper_orient]
                            set best_distance $distance
                        }
                        set found 1
                        break
                    }
                    if {$found} break
                }
            }
        }
    }
    return $best
}

# Clock domains
# A group's flop and clock gate take the clock of the nearest scan flop, traced back through its clock gate to the
# net that leaves the domain's test multiplexer.
set domain_flops {}
foreach inst [$::spare_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend domain_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}

proc clock_root_net {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm CLK] getNet]
    }
    return $net
}

proc nearest_clock {x y flops} {
    set best_distance {}
    foreach entry $flops {
        lassign $entry fx fy inst
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set found $inst
        }
    }
    set net [clock_root_net [[$found findITerm CLK] getNet]]
    set domain ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            regexp {^u_([a-z]+)_clock_mux} [[$iterm getInst] getName] -> unit
            set domain ${unit}_clk
        }
    }
    if {$domain eq ""} { utl::error FLW 951 "no clock multiplexer behind [$found getName]" }
    list $net $domain
}

# Groups
set ::spare_flops {}
set ::spare_record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $::spare_record "name\tmaster\tkind\tgroup\tx_um\ty_um\torient\tdomain"
set scan_enable [[$::spare_block findBTerm scan_en] getNet]

proc place_cell {name master x y orient group kind domain} {
    set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set micron [$::spare_block getDbUnitsPerMicron]
    puts $::spare_record [format "%s\t%s\t%s\t%03d\t%.2f\t%.2f\t%s\t%s" $name $master $kind $group \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient $domain]
    return $inst
}

proc build_group {group place sequential clock_gate clock tie_low tie_low_pin tie_high tie_high_pin tie_fanout scan_enable} {
    lassign $place x y lower_orient upper_orient
    set row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
    set prefix [format spare_%03d $group]
    lassign $clock clock_net domain
    set low_pins {}
    set held {}

    # Lower row
    set lower_at $x
    foreach {kind master} $::env(SPARE_GROUP_CELLS) {
        set inst [place_cell ${prefix}_$kind $master $lower_at $y $lower_orient $group $kind ""]
        lappend held $inst
        incr lower_at [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend low_pins $iterm }
        }
    }

    # Upper row
    set upper_y [expr {$y + $row_height}]
    set at $x
    if {$sequential} {
        set flop [place_cell ${prefix}_flop $::env(SPARE_FLOP) $at $upper_y $upper_orient $group flop $domain]
        incr at [[$flop getMaster] getWidth]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_enable
        lappend ::spare_flops $flop
        lappend low_pins [$flop findITerm D]
        set high [place_cell ${prefix}_tiehi $tie_high $at $upper_y $upper_orient $group tie ""]
        incr at [[$high getMaster] getWidth]
        set high_net [odb::dbNet_create $::spare_block ${prefix}_high]
        [$high findITerm $tie_high_pin] connect $high_net
        [$flop findITerm RESET_B] connect $high_net
        lappend held $high $high_net
    }
    if {$clock_gate} {
        set gate [place_cell ${prefix}_clock_gate $::env(SPARE_CLOCK_GATE) $at $upper_y $upper_orient $group clock_gate $domain]
        [$gate findITerm CLK] connect $clock_net
        lappend low_pins [$gate findITerm GATE] [$gate findITerm SCE]
    }

    # Tie cells
    set tie 0
    for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
        set low [place_cell ${prefix}_tielo_$tie $tie_low $lower_at $y $lower_orient $group tie ""]
        set net [odb::dbNet_create $::spare_block ${prefix}_low_$tie]
        [$low findITerm $tie_low_pin] connect $net
        foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
        lappend held $low $net
        incr lower_at [[$low getMaster] getWidth]
        incr tie
    }
    foreach object $held { $object setDoNotTouch 1 }
}

# Lattice
# Groups sit in every other bin, as on the black squares of a chess board, at the free place nearest the bin's
# centre. A route runs along x and y, and on that lattice no point inside the core is further from a group than
# about one bin width along x and y, except at the core's edges and beside the SRAMs. Flops go into every second
# group, on a square lattice of twice the pitch, and clock gates into every fourth, on the chess board of twice
# the pitch.
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set bin_width [expr {[$core dx] / $columns}]
set bin_height [expr {[$core dy] / $lines}]
set plan {}

proc reserve {place width row_height} {
    lassign $place x y
    lappend ::spare_obstacles [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
}

for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        if {($column + $line) % 2 != 0} continue
        set x0 [expr {[$core xMin] + $column * $bin_width}]
        set y0 [expr {[$core yMin] + $line * $bin_height}]
        set window [list $x0 $y0 [expr {$x0 + $bin_width}] [expr {$y0 + $bin_height}]]
        set place [find_place [expr {$x0 + $bin_width / 2}] [expr {$y0 + $bin_height / 2}] $window $segments \
            $group_width $row_height $site_width]
        if {$place eq ""} continue
        set sequential [expr {$column % 2 == 0 && $line % 2 == 0}]
        set clock_gate [expr {$sequential && ($column / 2 + $line / 2) % 2 == 0}]
        lappend plan [dict create place $place flop $sequential clock_gate $clock_gate clock {} origin lattice]
        reserve $place $group_width $row_height
    }
}

# Control logic
# For each clock domain, the bins with the most of its control flops (training, alignment, the register port, the
# capture ring, the ADC FIFOs and capture, and the reset synchronizers) get one more group, with a flop and a clock
# gate on that domain's clock, at the centre of those flops. The ADC FIFOs and the register port are small domains
# that the lattice alone would leave with one or two spare flops.
proc flop_clock {inst} {
    set net [clock_root_net [[$inst findITerm CLK] getNet]]
    if {[dict exists $::spare_clock_of [$net getName]]} { return [dict get $::spare_clock_of [$net getName]] }
    set domain ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^u_([a-z]+)_clock_mux} [[$iterm getInst] getName] -> unit]} {
            set domain ${unit}_clk
        }
    }
    dict set ::spare_clock_of [$net getName] [list $net $domain]
    return [list $net $domain]
}
set ::spare_clock_of [dict create]
set control_counts [dict create]
set control_points [dict create]
set domain_clock [dict create]
foreach entry $domain_flops {
    lassign $entry fx fy inst
    set unit [lindex [split [$inst getName] .] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
    if {$unit ni $::env(SPARE_CONTROL_UNITS)} continue
    lassign [flop_clock $inst] net domain
    if {$domain eq ""} continue
    dict set domain_clock $domain [list $net $domain]
    set key "$domain [expr {int(($fx - [$core xMin]) / $bin_width)}] [expr {int(($fy - [$core yMin]) / $bin_height)}]"
    dict incr control_counts $key
    dict lappend control_points $key [list $fx $fy]
}
set extra_bins [dict create]
foreach {domain wanted} $::env(SPARE_CONTROL_GROUPS) {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict filter $control_counts key "$domain *"]]
    set placed 0
    foreach {key count} $ranked {
        if {$placed == $wanted} break
        lassign $key domain column line
        if {[dict exists $extra_bins "$column $line"]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point [dict get $control_points $key] {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set x0 [expr {[$core xMin] + $column * $bin_width}]
        set y0 [expr {[$core yMin] + $line * $bin_height}]
        set window [list $x0 $y0 [expr {$x0 + $bin_width}] [expr {$y0 + $bin_height}]]
        set place [find_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] $window $segments $group_width \
            $row_height $site_width]
        if {$place eq ""} continue
        lappend plan [dict create place $place flop 1 clock_gate 1 clock [dict get $domain_clock $domain] origin $domain]
        reserve $place $group_width $row_height
        dict set extra_bins "$column $line" 1
        incr placed
    }
}

# Reach
# Logic at the core's edges and in the channels beside the SRAMs can lie further from the lattice than elsewhere.
# The cell furthest along x and y from any group gets a group of its own, until every cell is within the gates'
# reach. Then the cell furthest from any flop gets one in the nearest group that has none, and likewise for the
# clock gates. The reach is kept short of the bound that the spare check applies to the final layout, because
# legalization, repair and the clock trees move and add cells.
# Cells that global placement left over an SRAM are passed over, since legalization moves them out.
set macro_boxes {}
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
}
set logic {}
foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(tie|antenna|fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set covered 1 }
    }
    if {!$covered} { lappend logic $x $y }
}

# Signal pins, moved onto the core's edge
# The port buffers and the repair buffers of the pins' nets are placed against the core's edge only after global
# placement, so each pin counts as a cell there.
foreach term [$::spare_block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend logic $x $y
}

# The core's edge
# Repair also puts buffers against the edge where global placement left no logic (a slew buffer of the host's write
# data at the west edge of the middle band, 143 um from a spare buf4, on run r44), so the edge counts every 50 um
# wherever it is not under a macro.
set step [expr {50 * $micron}]
set edge_points {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    lappend edge_points $x [$core yMin] $x [$core yMax]
}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    lappend edge_points [$core xMin] $y [$core xMax] $y
}
foreach {x y} $edge_points {
    set covered 0
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} { set covered 1 }
    }
    if {!$covered} { lappend logic $x $y }
}

proc group_centre {entry width row_height} {
    lassign [dict get $entry place] x y
    list [expr {$x + $width / 2}] [expr {$y + $row_height}]
}

# Distance along x and y from every logic cell to the nearest of some group centres
proc nearest_distances {logic centres} {
    set distances {}
    foreach {x y} $logic {
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        lappend distances $nearest
    }
    return $distances
}

proc add_centre {logic distances centre} {
    lassign $centre cx cy
    set index 0
    foreach {x y} $logic {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < [lindex $distances $index]} { lset distances $index $distance }
        incr index
    }
    return $distances
}

proc furthest {logic distances} {
    set worst -1
    set index 0
    set at 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set at $index
        }
        incr index
    }
    list $worst [lindex $logic [expr {2 * $at}]] [lindex $logic [expr {2 * $at + 1}]]
}

set reach_gates [expr {round($::env(SPARE_REACH_GATES) * $micron)}]
set reach_sequential [expr {round($::env(SPARE_REACH_SEQUENTIAL) * $micron)}]
set distances [nearest_distances $logic [lmap entry $plan {group_centre $entry $group_width $row_height}]]
while {1} {
    lassign [furthest $logic $distances] worst x y
    if {$worst <= $reach_gates} break
    set window [list [expr {$x - $reach_gates}] [expr {$y - $reach_gates}] [expr {$x + $reach_gates}] [expr {$y + $reach_gates}]]
    set place [find_place $x $y $window $segments $group_width $row_height $site_width]
    if {$place eq ""} {
        utl::error FLW 957 "no free place for a spare group within reach of [expr {$x / $micron}] [expr {$y / $micron}]"
    }
    set entry [dict create place $place flop 0 clock_gate 0 clock {} origin reach]
    lappend plan $entry
    reserve $place $group_width $row_height
    set distances [add_centre $logic $distances [group_centre $entry $group_width $row_height]]
}
foreach part {flop clock_gate} {
    set distances [nearest_distances $logic [lmap entry $plan {expr {[dict get $entry $part] ? [group_centre $entry $group_width $row_height] : [continue]}}]]
    while {1} {
        lassign [furthest $logic $distances] worst x y
        if {$worst <= $reach_sequential} break
        set best {}
        set best_distance {}
        for {set index 0} {$index < [llength $plan]} {incr index} {
            set entry [lindex $plan $index]
            if {[dict get $entry $part]} continue
            lassign [group_centre $entry $group_width $row_height] gx gy
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best eq ""} { utl::error FLW 958 "no spare group left for a $part" }
        set entry [lindex $plan $best]
        dict set entry $part 1
        lset plan $best $entry
        set distances [add_centre $logic $distances [group_centre $entry $group_width $row_height]]
    }
}

# Groups
set group 0
set flops 0
set clock_gates 0
set counts [dict create]
foreach entry $plan {
    set place [dict get $entry place]
    set clock [dict get $entry clock]
    if {$clock eq ""} {
        set clock [nearest_clock [expr {[lindex $place 0] + $group_width / 2}] [lindex $place 1] $domain_flops]
    }
    build_group $group $place [dict get $entry flop] [dict get $entry clock_gate] $clock $tie_low $tie_low_pin \
        $tie_high $tie_high_pin $tie_fanout $scan_enable
    dict incr counts [dict get $entry origin]
    incr group
    incr flops [dict get $entry flop]
    incr clock_gates [dict get $entry clock_gate]
}

# Scan chains
# The chains were stitched after the first global placement. Each spare flop goes into its domain's chain between
# the nearest chain flop and the flop that follows it. A flop whose data come from another domain or a reset pin is
# passed over, so that a synchronizer's first stage still feeds only its own chain successor.
proc chain_flop_clock {inst} {
    set net [clock_root_net [[$inst findITerm CLK] getNet]]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

proc foreign_data {inst depth} {
    set own [chain_flop_clock $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match *_rst_n [$bterm getName]]} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
                    if {[chain_flop_clock $driver] ne $own} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

set chain_report [open $::env(REPORTS_DIR)/spare_chains.txt w]
foreach spare $::spare_flops {
    set clock [chain_flop_clock $spare]
    set box [$spare getBBox]
    set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach entry $domain_flops {
        lassign $entry fx fy inst
        if {[chain_flop_clock $inst] ne $clock} continue
        lappend candidates [list [expr {abs($fx - $spare_x) + abs($fy - $spare_y)}] $inst]
    }
    set inserted 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        set flop [lindex $candidate 1]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set successors [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
        if {[llength $successors] != 1 || [foreign_data $flop 3]} continue
        set successor [lindex $successors 0]
        $successor disconnect
        [$spare findITerm SCD] connect $net
        set spare_net [odb::dbNet_create $::spare_block "scan_[$spare getName]"]
        [$spare findITerm Q] connect $spare_net
        $successor connect $spare_net
        puts $chain_report "[$spare getName] after [$flop getName], before [[$successor getInst] getName]"
        set inserted 1
        break
    }
    if {!$inserted} { utl::error FLW 956 "no place in a $clock scan chain for [$spare getName]" }
}
close $chain_report

# Supplies of the new cells
global_connect

close $::spare_record

utl::info FLW 954 "$group spare groups ([join [lmap {origin count} $counts {string cat $count " " $origin}] {, }]), $flops flops, $clock_gates clock gates"

# Planned count
# The floorplan's starting utilization counts the planned spares, so a different count stops the flow.
set planned [list $::env(SPARE_GROUPS) $::env(SPARE_FLOPS) $::env(SPARE_CLOCK_GATES)]
if {[list $group $flops $clock_gates] ne $planned} {
    utl::error FLW 953 "spare groups, flops and clock gates [list $group $flops $clock_gates], planned $planned"
}
