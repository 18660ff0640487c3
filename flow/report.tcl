# Figures of one stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if {![string match {[23]_*} $::env(REPORT_STAGE)]} {
    set_propagated_clock [all_clocks]
}
if {$::env(REPORT_ROUTED) == 2} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$::env(REPORT_ROUTED) == 1} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set cells 0
set decap_area 0.0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match sg13g2_decap* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
        incr decaps
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]]} { set hold_area [expr {$hold_area + $area}] }
    incr cells
}
puts "stage $::env(REPORT_STAGE)"
puts "cells $cells area [format %.0f $cell_area] delay cells [format %.0f $hold_area] um2 ([format %.2f [expr {100 * $hold_area / $cell_area}]]%)"
puts "decap cells $decaps area [format %.0f $decap_area] um2"
foreach corner {slow fast} {
    puts "$corner setup worst [format %.3f [worst_slack -max -scene $corner]] tns [format %.2f [total_negative_slack -max -scene $corner]]"
    puts "$corner hold worst [format %.3f [worst_slack -min -scene $corner]] tns [format %.2f [total_negative_slack -min -scene $corner]]"
}
# Clock arrival spread at the flops, SRAMs left out
if {![string match {[23]_*} $::env(REPORT_STAGE)]} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    foreach clock {core_clk adc_clk cfg_clk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times {}
            dict for {pin time} $pins {
                if {![string match *_CLK [get_full_name $pin]]} { lappend times $time }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts "$clock $corner flops [llength $times] arrival min [format %.3f $low] mean [format %.3f $mean] max [format %.3f $high] spread [format %.3f [expr {$high - $low}]]"
            dict for {pin time} $pins {
                if {[string match *_CLK [get_full_name $pin]]} {
                    puts "$clock $corner [get_full_name $pin] [format %.3f $time] ahead [format %.3f [expr {$mean - $time}]]"
                }
            }
        }
    }
}
report_checks -path_delay max -group_path_count 5 -format end -scene slow
report_checks -path_delay max -scene slow
report_checks -path_delay min -scene fast
report_checks -path_delay max -scene fast
report_design_area
