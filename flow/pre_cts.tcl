# SRAM clock offsets
# The seven SRAMs are clocked 0.6 ns ahead of the flops, inside the planned 0.4 to 0.7 ns. That gives their read
# paths that much more time and cuts the hold that their data and address pins need. The tree builder takes a
# latency on a sink pin as skew to build (see the tools' CTS options), and drops the latency once built.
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
set_clock_latency -0.6 $sram_clock_pins
utl::info FLW 930 "[llength $sram_clock_pins] SRAM clock pins scheduled 0.6 ns early"
