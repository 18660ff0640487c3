# Macro shelves
# All SRAM pins lie on the macro's lower edge in R0, so R0 faces south and MX faces north. Both shelves are flush
# with the west edge of the core, which leaves a straight corridor east of them. The coefficient memories of
# channels 0 and 1 sit back to back on the north shelf, with channel 0 facing the capture row across a cell channel.
# The south shelf is the mirror image with channels 3 and 2.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set channel_height 70.0
set macro_gap [expr {2 * $::env(MACRO_HALO)}]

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

# North shelf
set row_y [expr {$core_top - $capture_height}]
put [lindex $capture 0] $core_left $row_y R0
put [lindex $preamble 0] [expr {$core_left + $capture_width + $macro_gap}] [expr {$core_top - $preamble_height}] R0
set facing_y [expr {$row_y - $channel_height - $coefficient_height}]
put [lindex $coefficient 0] $core_left $facing_y MX
put [lindex $coefficient 1] $core_left [expr {$facing_y - $macro_gap - $coefficient_height}] R0

# South shelf
put [lindex $capture 1] $core_left $core_bottom MX
set facing_y [expr {$core_bottom + $capture_height + $channel_height}]
put [lindex $coefficient 3] $core_left $facing_y R0
put [lindex $coefficient 2] $core_left [expr {$facing_y + $coefficient_height + $macro_gap}] MX

# Slots
# The gaps between neighbouring macros are too narrow for useful logic, so they are blocked outright.
set preamble_left [expr {$core_left + $capture_width}]
create_blockage -region [list $preamble_left [expr {$core_top - $preamble_height}] [expr {$preamble_left + $macro_gap}] $core_top]
foreach pair {{0 1} {3 2}} {
    lassign [lmap index $pair {lindex $coefficient $index}] first second
    set boxes [lmap inst [list $first $second] {$inst getBBox}]
    set low [expr {min([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) / double($micron)}]
    set high [expr {max([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) / double($micron)}]
    create_blockage -region [list $core_left $low [expr {$core_left + $coefficient_width}] $high]
}
