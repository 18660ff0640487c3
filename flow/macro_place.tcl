# Macro shelves
# All SRAM pins lie on the macro's lower edge in R0. Each shelf stacks three macro rows flush with the west edge
# of the core, and every macro faces the middle of the die: R0 on the north shelf, MX on the south shelf. Each
# cell channel then holds the pins of one macro row only, and its height follows from the nets that leave it.
# The north shelf holds, from the die edge inward, capture memory 0 beside the preamble memory, then the
# coefficient memories of channels 0 and 1. The south shelf is the mirror image with capture memory 1 and
# channels 3 and 2.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set halo $::env(MACRO_HALO)
set macro_gap [expr {2 * $halo}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]

# Find the macros of one master, ordered by the channel number in their names, or even before odd
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set name [$inst getName]
            if {[string match *even* $name]} {
                set index 0
            } elseif {[string match *odd* $name]} {
                set index 1
            } else {
                set index [expr {[regexp {(\d+)} [string map [list $master_name ""] $name] -> number] ? $number : -1}]
            }
            lappend found [list $index $name $inst]
        }
    }
    set indexes [lsort -integer [lmap entry $found {lindex $entry 0}]]
    set expected {}
    for {set i 0} {$i < [llength $found]} {incr i} { lappend expected $i }
    if {$indexes ne $expected && [llength $found] > 1} {
        utl::warn FLW 910 "$master_name: no channel numbers in the instance names, taken in name order"
        return [lmap entry [lsort -index 1 $found] {lindex $entry 2}]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    utl::info FLW 911 "[$inst getName] at $x $y $orientation"
}

set coefficient [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set capture [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set preamble [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $coefficient] != 4 || [llength $capture] != 2 || [llength $preamble] != 1} {
    utl::error FLW 912 "expected 4 coefficient, 2 capture and 1 preamble memories"
}
lassign [size_of [lindex $coefficient 0]] coefficient_width coefficient_height
lassign [size_of [lindex $capture 0]] capture_width capture_height
lassign [size_of [lindex $preamble 0]] preamble_width preamble_height

# Channel heights
# A channel is a dead end at the core edge, so every net of its pins leaves through the east mouth on the
# horizontal layers. A mouth carries about 1.6 times the pin nets once repair splits the read data and the clock
# tree adds its leaf nets, so the pin nets may take only 45% of the mouth's tracks after the global-route
# adjustments. A channel is never shallower than the floorplan check's free strip of 50 um in front of the pins
# plus both halos.
source [file join [file dirname [info script]] routing_capacity.tcl]
set mouth_usage 0.45
set pin_strip 50.0
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set tracks_per_micron 0.0
foreach {layer_name adjustment} $::layer_adjustments {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set rows [[$block findTrackGrid $layer] getGridY]
    set pitch [expr {([lindex $rows 1] - [lindex $rows 0]) / double($micron)}]
    set tracks_per_micron [expr {$tracks_per_micron + (1.0 - $adjustment) / $pitch}]
}

# Nets that tie a pin off, or that no other cell reads, stay in the channel.
proc leaving_nets {insts tie_cells} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : [[$other getInst] getMaster]}}]
            if {![llength $others] && ![llength [$net getBTerms]]} continue
            if {[llength $others] && ![llength [lmap master $others {expr {[$master getName] in $tie_cells ? [continue] : 1}}]]} continue
            dict set nets [$net getName] 1
        }
    }
    return [dict size $nets]
}

proc channel_height {name insts} {
    upvar tie_cells tie_cells tracks_per_micron tracks_per_micron mouth_usage mouth_usage row_height row_height \
          pin_strip pin_strip macro_gap macro_gap
    set nets [leaving_nets $insts $tie_cells]
    set routed [expr {$nets / ($mouth_usage * $tracks_per_micron)}]
    set height [expr {max($routed, $pin_strip + $macro_gap)}]
    set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
    utl::info FLW 913 [format "%s: %d nets leave, %.1f um of mouth at %.2f tracks per um, channel %.2f um" \
                           $name $nets $routed $tracks_per_micron $height]
    return $height
}

# North shelf
set row_y [expr {$core_top - $capture_height}]
put [lindex $capture 0] $core_left $row_y R0
put [lindex $preamble 0] [expr {$core_left + $capture_width + $macro_gap}] [expr {$core_top - $preamble_height}] R0
set channel [channel_height "north capture row" [list [lindex $capture 0] [lindex $preamble 0]]]
set row_y [expr {$row_y - $channel - $coefficient_height}]
put [lindex $coefficient 0] $core_left $row_y R0
set channel [channel_height "coefficient memory 0" [list [lindex $coefficient 0]]]
set row_y [expr {$row_y - $channel - $coefficient_height}]
put [lindex $coefficient 1] $core_left $row_y R0

# South shelf
put [lindex $capture 1] $core_left $core_bottom MX
set channel [channel_height "south capture row" [list [lindex $capture 1]]]
set row_y [expr {$core_bottom + $capture_height + $channel}]
put [lindex $coefficient 3] $core_left $row_y MX
set channel [channel_height "coefficient memory 3" [list [lindex $coefficient 3]]]
set row_y [expr {$row_y + $coefficient_height + $channel}]
put [lindex $coefficient 2] $core_left $row_y MX

# Slot
# The gap between the capture and preamble memories is too narrow for useful logic, so it is blocked outright.
set preamble_left [expr {$core_left + $capture_width}]
create_blockage -region [list $preamble_left [expr {$core_top - $preamble_height}] [expr {$preamble_left + $macro_gap}] $core_top]

# Ring margin beside the shelves
# The channels are dead ends at the core's west edge, and the only way round a shelf on the west is the 25 um
# margin of the power ring, with 62 vertical tracks. Wires estimated through it pulled repair buffers into the
# wrong channel and overflowed the margin, so the margin beside each shelf is closed to signal wires from here
# on, and every channel empties through its east mouth, as its height was sized for.
foreach shelf [list [list [lindex $capture 1] [lindex $coefficient 2]] [list [lindex $coefficient 1] [lindex $capture 0]]] {
    set low [expr {min([[[lindex $shelf 0] getBBox] yMin], [[[lindex $shelf 1] getBBox] yMin])}]
    set high [expr {max([[[lindex $shelf 0] getBBox] yMax], [[[lindex $shelf 1] getBBox] yMax])}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 $low [$core xMin] $high
    }
    utl::info FLW 914 [format "ring margin closed to signals from %.2f to %.2f um" [expr {$low / double($micron)}] [expr {$high / double($micron)}]]
}
