# Late adc_clk
# The adc_clk tree is delayed ahead of its root to about 3.4 ns at the slow corner (about 1.6 ns at the fast one), which
# puts the capture edge inside the window in which the ADC data are valid, after the port buffer and the pin
# register's reset gate. The whole domain moves together, and its crossings are bounded without clock latency.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_clock_latency [get_clocks adc_clk]
estimate_parasitics -placement

proc rise_arrival {iterm clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [sta::db_to_sta_pin $iterm]}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# adc_clk delay ahead of the test multiplexer
# The delay goes on the functional input of the multiplexer, so scan_clk reaches the adc_clk flops on time in shift
# mode and the shift paths from the ADC pins keep their hold.
proc upstream_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
        set net [[lindex [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
    return ""
}
# The net that leaves the test multiplexer, found through the tree's buffers and the clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![is_buffer $inst]} { return $net }
        set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
}
set adc_flop [lindex [all_registers -clock [get_clocks adc_clk] -edge_triggered -clock_pins] 0]
set adc_multiplexer [[driver_of [clock_root [sta::sta_to_db_pin $adc_flop]]] getInst]
set adc_input ""
foreach iterm [$adc_multiplexer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [upstream_port [$iterm getNet]] eq "adc_clk"} { set adc_input [$iterm getNet] }
}
if {$adc_input eq ""} {
    utl::error FLW 934 "no adc_clk input found on [$adc_multiplexer getName]"
}
set adc_target 3.4
set adc_mean [mean_clock_arrival adc_clk slow]
set delays 0
while {$adc_mean < $adc_target - 0.15 && $delays < 16} {
    set cell [expr {$adc_target - $adc_mean > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -net [get_nets [$adc_input getName]] -buffer_cell $cell -buffer_name adc_clock_delay -net_name adc_clock_delayed
    estimate_parasitics -placement
    set adc_mean [mean_clock_arrival adc_clk slow]
    incr delays
}
utl::info FLW 932 "adc_clk mean arrival [format %.3f $adc_mean] ns at the slow corner after $delays delay cells"

# Port budgets against the built tree
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record of the schedule
set report [open $::env(REPORTS_DIR)/skew_schedule.txt w]
puts $report "core_clk mean arrival: slow [format %.3f [mean_clock_arrival core_clk slow]] fast [format %.3f [mean_clock_arrival core_clk fast]]"
puts $report "adc_clk mean arrival: slow [format %.3f [mean_clock_arrival adc_clk slow]] fast [format %.3f [mean_clock_arrival adc_clk fast]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_CLK $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} continue
        puts $report "[$inst getName]/$pin: slow [format %.3f [rise_arrival $iterm core_clk slow]] fast [format %.3f [rise_arrival $iterm core_clk fast]]"
    }
}
close $report

# Port buffers
# Sign-off wants a buffer at every port that switches. On run r43 this repair took seven of the adc_data input
# buffers away to gain setup at the fast corner, so every port buffer is kept out of the repair's reach.
set port_buffers [get_cells -quiet {input* output*}]
if {[llength $port_buffers] < [llength [all_inputs]] / 2} {
    utl::error FLW 935 "only [llength $port_buffers] port buffers found before the repair"
}
set_dont_touch $port_buffers
utl::info FLW 936 "[llength $port_buffers] port buffers kept through timing repair"

# Scan enable tree
# The tree built at placement (scan_enable_tree.tcl) has some 15 ns to spare in shift mode and is constant in
# function mode, so timing repair has nothing to gain on it.
set scan_enable_buffers [get_cells -quiet scan_enable_buffer_*]
if {[llength $scan_enable_buffers] < 100} {
    utl::error FLW 937 "only [llength $scan_enable_buffers] scan enable tree buffers found before the repair"
}
set_dont_touch $scan_enable_buffers
set_dont_touch [get_nets scan_enable_net_*]
utl::info FLW 938 "[llength $scan_enable_buffers] scan enable tree buffers kept through timing repair"

# Timing repair on the built tree, with the slow corner's wire capacitance
source [file join [file dirname [info script]] slow_rc.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
