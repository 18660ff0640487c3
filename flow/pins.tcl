# Pin sides
# The ADC array lies west, the deframer and the host east, the test controller south. Edge stretches are in microns
# along the die edge. East and west pins go on Metal3, south pins on Metal4.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# Pin order
# Each edge keeps the order of release 2.0, which the SoC's floorplan follows (flow/pin_order.tcl).
source [file join [file dirname [info script]] pin_order.tcl]

proc ordered {patterns order} {
    if {[lsort -dictionary $order] ne [port_names $patterns]} {
        utl::error FLW 941 "the pin order list does not hold exactly the ports of $patterns"
    }
    return $order
}

# Pin positions
# Each edge's pins stand at a fixed pitch, centred on the middle of their stretch, so that a top-level router can
# reach every pin straight from the ADC array, the deframer or the test controller. East and west pins are one
# cell row (3.78 um, nine Metal3 tracks) apart, so each port buffer sits in the row of its pin and eight free tracks
# lie between two pins. South pins are eight Metal4 tracks (3.84 um) apart. Pins snap onto the nearest free track.
set row_pitch 3.78
set column_pitch 3.84

proc place_edge {names layer edge low high pitch} {
    set span [expr {([llength $names] - 1) * $pitch}]
    if {$span > $high - $low} {
        utl::error FLW 942 "[llength $names] pins at $pitch um need $span um on the $edge edge, $low to $high um is free"
    }
    set position [expr {($low + $high - $span) / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $position] }
            east  { set location [list [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] $position] }
            south { set location [list $position 0.0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# ADC interface in the middle third of the west edge
set low [expr {$die_height / 3.0}]
set high [expr {2.0 * $die_height / 3.0}]
place_edge [ordered {adc_clk adc_rst_n adc_data*} $::pin_order_west] Metal3 west $low $high $row_pitch

# Decisions, register port, core clock and reset in the middle third of the east edge
place_edge [ordered {core_clk core_rst_n dec_* cfg_*} $::pin_order_east] Metal3 east $low $high $row_pitch

# Test ports in the middle third of the south edge
# The south shelf stands on the core's lower edge and blocks Metal1 to Metal4, so the test ports start east of
# it, its halo and its street.
set low [expr {$die_width / 3.0}]
set high [expr {2.0 * $die_width / 3.0}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$box yMax] < [$die dy] / 2} {
        set low [expr {max($low, [$box xMax] / double($micron) + $::env(MACRO_HALO) + 20.0)}]
    }
}
place_edge [ordered {scan_clk scan_en test_mode scan_in* scan_out*} $::pin_order_south] Metal4 south $low $high $column_pitch
