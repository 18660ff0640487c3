# SRAM clock offsets
# The seven SRAMs are clocked 0.5 ns ahead of the flops, inside the planned 0.4 to 0.7 ns. That gives their read
# paths that much more time and cuts the hold that their data and address pins need. The tree builder takes a
# latency on a sink pin as skew to build (see the tools' CTS options), and drops the latency once built. On this
# placement no SRAM clock pin is reached before about 1.75 ns at the slow corner, so the builder meets a larger
# offset by making the whole register tree later: 0.6 ns put the registers at 2.47 ns on average and left
# 209 shift-mode hold misses between the trees, against 2.35 ns at 0.5 ns.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
set_clock_latency -0.5 $sram_clock_pins
utl::info FLW 930 "[llength $sram_clock_pins] SRAM clock pins scheduled 0.5 ns early"

# Test select drivers
# Each clock multiplexer's select pin gets a buffer of its own placed beside it, so that the pin sees a short net
# and a clock-like transition. Fed straight from the port's long net, the select had 0.83 ns of slew, which the
# flat timer carries into the multiplexed clock and the timing-model writer drops (doc/plan.rst, "Clock trees and
# skew schedule"). The buffers are dont_touch, or timing repair would remove them again.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_[a-z]+_clock_mux\.} [$inst getName]]} continue
    set select [$inst findITerm S]
    if {$select eq "NULL" || [$select getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set location [list [expr {[$box xMax] / double($micron) + 1.0}] [expr {[$box yMin] / double($micron)}]]
    set driver [insert_buffer -load_pins [get_pins [$inst getName]/S] -buffer_cell sg13g2_buf_2 -location $location \
        -buffer_name [regsub {\..*} [$inst getName] {}]_select -net_name [regsub {\..*} [$inst getName] {}]_select]
    $driver setDoNotTouch 1
    utl::info FLW 931 "[$inst getName]/S driven by [$driver getName] at $location"
}
detailed_placement
