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

# ADC interface in the middle third of the west edge
# Whole microns inside the middle third, as the floorplan check measures it
set low [expr {int(ceil($die_height / 3.0))}]
set high [expr {int(floor(2.0 * $die_height / 3.0))}]
set_io_pin_constraint -pin_names [ordered {adc_clk adc_rst_n adc_data*} $::pin_order_west] -group -order \
    -region left:$low-$high

# Decisions, register port, core clock and reset in the middle of the east edge
set_io_pin_constraint -pin_names [ordered {core_clk core_rst_n dec_* cfg_*} $::pin_order_east] -group -order \
    -region right:$low-$high

# Test ports in the middle of the south edge
# The south shelf stands on the core's lower edge and blocks Metal1 to Metal4, so the test ports start east of
# it, its halo and its street.
set low [expr {int(ceil($die_width / 3.0))}]
set high [expr {int(floor(2.0 * $die_width / 3.0))}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$box yMax] < [$die dy] / 2} {
        set low [expr {max($low, int(ceil([$box xMax] / double($micron) + $::env(MACRO_HALO) + 20.0)))}]
    }
}
set_io_pin_constraint -pin_names [ordered {scan_clk scan_en test_mode scan_in* scan_out*} $::pin_order_south] -group -order \
    -region bottom:$low-$high
