# Clock insertion, unintended skew and the skew schedule at the slow and fast corners
# Arrivals are taken without derates, as built. OCV belongs to the timing sign-off, not to the tree's figures.
set insertion_limit 2.7
set skew_limit 0.6
set offset_limit 1.0
set sram_window {-0.7 -0.4}
# ADC capture target from the specification (Timing budgets)
set adc_target [dict create slow 3.4 fast 1.5]
if {[info exists ::env(ADC_TARGET_SLOW)]} { dict set adc_target slow $::env(ADC_TARGET_SLOW) }
if {[info exists ::env(ADC_TARGET_FAST)]} { dict set adc_target fast $::env(ADC_TARGET_FAST) }
set corners {slow fast}
set failures {}

proc fail {message} {
    puts "clock_report: cannot complete: $message"
    exit 2
}

foreach name {CLOCK_DEF FLOW_HOME PDK_ROOT SCHEDULE_RST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(CLOCK_DEF)]} { fail "DEF missing: $::env(CLOCK_DEF)" }

# Libraries and layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(CLOCK_DEF)

# Functional clocks at their ports, test multiplexers passing them
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name adc_clk -period 8.0 [get_ports adc_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} { fail "SPEF missing: $::env(CLOCK_SPEF)" }
    foreach corner $corners {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Rising-edge arrival at a clock pin, {corner seconds}
proc arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set fields [split [$path tag]]
        if {[llength $fields] < 5} continue
        lassign $fields index corner transition path_clock edge
        if {$path_clock ne $clock || $edge ne "^" || ![string match ^* $transition]} continue
        dict set found $corner [$path arrival]
    }
    $paths finish
    return $found
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc is_macro {pin} {
    expr {[get_property [$pin instance] ref_name] in $::macros}
}

# Sinks of each clock
sta::find_timing
set sinks {}
set missing {}
foreach clock {core_clk adc_clk cfg_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set times [arrivals $pin $clock]
        if {[llength [dict keys $times]] != [llength $corners]} {
            lappend missing "[get_full_name $pin] ($clock)"
            continue
        }
        dict set sinks $clock [get_full_name $pin] [list $pin $times]
    }
    if {![dict exists $sinks $clock]} { fail "$clock reaches no register" }
}
if {[llength $missing]} {
    fail "[llength $missing] clock pins have no rising arrival at both corners, first [lindex $missing 0]"
}

# Scheduled sinks
# The SRAM timing models are not edge-triggered registers to the timer, so their clock pins are found by master.
set sram_pins {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {![string match *_CLK $pin_name] || [string match *BIST* $pin_name]} continue
        if {[get_nets -of_objects $pin] eq ""} continue
        set times [arrivals $pin core_clk]
        if {[llength [dict keys $times]] != [llength $corners]} { fail "[get_full_name $pin] has no core_clk arrival at both corners" }
        dict set sinks core_clk [get_full_name $pin] [list $pin $times]
        lappend sram_pins [get_full_name $pin]
    }
}
if {[llength [lsort -unique [lmap name $sram_pins {file dirname $name}]]] != 7} {
    fail "expected seven SRAM macros on core_clk, found [llength [lsort -unique [lmap name $sram_pins {file dirname $name}]]]"
}
set decision_pins [lsort [lmap name [dict keys [dict get $sinks core_clk]] {
    expr {[string match u_dfe_slicer.decision_* $name] ? $name : [continue]}
}]]
if {![llength $decision_pins]} { fail "no DFE decision registers (u_dfe_slicer.decision_*) found" }
set adc_capture_pins {}
foreach endpoint [get_fanout -from [get_ports adc_data*] -endpoints_only -flat] {
    set instance [$endpoint instance]
    set clock_pin [get_pins -of_objects $instance -filter "name == CLK"]
    if {[llength $clock_pin] == 1 && [dict exists $sinks adc_clk [get_full_name $clock_pin]]} {
        lappend adc_capture_pins [get_full_name $clock_pin]
    }
}
set adc_capture_pins [lsort -unique $adc_capture_pins]
if {[llength $adc_capture_pins] != 64} { fail "expected 64 ADC capture flops behind adc_data, found [llength $adc_capture_pins]" }

# Statistics of a set of sinks at one corner
proc spread {clock names corner} {
    set times [lmap name $names { dict get [lindex [dict get $::sinks $clock $name] 1] $corner }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $low $high $mean
}

# Figures by corner
set rows {}
proc row {name values target passed} {
    lappend ::rows [list $name {*}$values $target [expr {$passed eq "" ? "-" : ($passed ? "pass" : "FAIL")}]]
    if {$passed ne "" && !$passed} { lappend ::failures $name }
}

set nominal {}
foreach clock {core_clk adc_clk cfg_clk} {
    set registers [lmap name [dict keys [dict get $sinks $clock]] {
        expr {[is_macro [lindex [dict get $sinks $clock $name] 0]] ? [continue] : $name}
    }]
    foreach corner $corners {
        lassign [spread $clock $registers $corner] low high mean
        dict set nominal $clock $corner $mean
        dict set extent $clock $corner [list $low $high]
    }
    set count($clock) [llength $registers]
}

set values {}
set worst 0
foreach corner $corners {
    set all [dict keys [dict get $sinks core_clk]]
    lassign [spread core_clk $all $corner] low high mean
    lappend values [ns $high]
    set worst [expr {max($worst, $high)}]
}
row "core_clk insertion delay, latest sink" $values "<= $insertion_limit" [expr {$worst <= $insertion_limit * 1e-9}]

foreach clock {core_clk adc_clk cfg_clk} {
    set values {}
    set worst 0
    foreach corner $corners {
        lassign [dict get $extent $clock $corner] low high
        lappend values [ns [expr {$high - $low}]]
        set worst [expr {max($worst, $high - $low)}]
    }
    row "$clock unintended skew over $count($clock) registers" $values "<= $skew_limit" [expr {$worst <= $skew_limit * 1e-9}]
}
foreach clock {core_clk adc_clk cfg_clk} {
    row "$clock nominal arrival (register mean)" [lmap corner $corners {ns [dict get $nominal $clock $corner]}] "report" ""
}

# Skew schedule
set schedule {}
proc offsets {clock names corner} {
    lmap name $names { expr {[dict get [lindex [dict get $::sinks $clock $name] 1] $corner] - [dict get $::nominal $clock $corner]} }
}

foreach name [lsort $sram_pins] {
    set arrival {}
    set offset {}
    foreach corner $corners {
        dict set arrival $corner [dict get [lindex [dict get $sinks core_clk $name] 1] $corner]
        dict set offset $corner [expr {[dict get $arrival $corner] - [dict get $nominal core_clk $corner]}]
    }
    set within [expr {max(abs([dict get $offset slow]), abs([dict get $offset fast])) <= $offset_limit * 1e-9}]
    set planned [expr {[dict get $offset slow] >= [lindex $sram_window 0] * 1e-9 - 1e-12 && [dict get $offset slow] <= [lindex $sram_window 1] * 1e-9 + 1e-12}]
    lappend schedule [list $name "SRAM read time and input hold" "0.4 to 0.7 ns early" \
        [ns [dict get $arrival slow]] [ns [dict get $offset slow]] [ns [dict get $arrival fast]] [ns [dict get $offset fast]] \
        [expr {$within ? ($planned ? "met" : "within 1.0 ns, outside the plan") : "MISSED"}]]
    row "offset of $name" [list [ns [dict get $offset slow]] [ns [dict get $offset fast]]] "|x| <= $offset_limit" $within
}

foreach corner $corners {
    set values [offsets core_clk $decision_pins $corner]
    dict set decision_range $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set decision_worst [tcl::mathfunc::max {*}[lmap corner $corners {
    lassign [dict get $decision_range $corner] low high
    expr {max(abs($low), abs($high))}
}]]
set decision_within [expr {$decision_worst <= $offset_limit * 1e-9}]
row "offset of the [llength $decision_pins] DFE decision registers" \
    [lmap corner $corners {lassign [dict get $decision_range $corner] low high; format "%s..%s" [ns $low] [ns $high]}] \
    "|x| <= $offset_limit" $decision_within
lappend schedule [list "u_dfe_slicer.decision_* ([llength $decision_pins] registers)" "DFE loop, no offset planned" "0" \
    [format "%s..%s" {*}[lmap time [spread core_clk $decision_pins slow] {ns $time}] ] \
    [format "%s..%s" {*}[lmap time [dict get $decision_range slow] {ns $time}]] \
    [format "%s..%s" {*}[lmap time [spread core_clk $decision_pins fast] {ns $time}] ] \
    [format "%s..%s" {*}[lmap time [dict get $decision_range fast] {ns $time}]] \
    [expr {$decision_within ? "met" : "MISSED"}]]

set adc_values {}
set adc_met 1
foreach corner $corners {
    lassign [spread adc_clk $adc_capture_pins $corner] low high mean
    dict set adc_mean $corner $mean
    dict set adc_offset $corner [expr {$mean - [dict get $adc_target $corner] * 1e-9}]
    foreach time [list $low $high] {
        if {abs($time - [dict get $adc_target $corner] * 1e-9) > $offset_limit * 1e-9} { set adc_met 0 }
    }
    lappend adc_values [format "%s..%s" [ns $low] [ns $high]]
}
row "ADC capture flops' adc_clk insertion" $adc_values \
    "[dict get $adc_target slow] / [dict get $adc_target fast] +- $offset_limit" $adc_met
lappend schedule [list "ADC capture flops (64, behind adc_data)" "capture edge inside the data-valid window" \
    "[dict get $adc_target slow] ns slow, [dict get $adc_target fast] ns fast" \
    [ns [dict get $adc_mean slow]] "[ns [dict get $adc_offset slow]] from target" \
    [ns [dict get $adc_mean fast]] "[ns [dict get $adc_offset fast]] from target" [expr {$adc_met ? "met" : "MISSED"}]]

# Table of figures
puts "Clock trees of [file tail $::env(CLOCK_DEF)], parasitics $parasitics, arrivals in ns"
set header [list "figure" "slow" "fast" "target" "result"]
set widths {}
foreach column {0 1 2 3 4} {
    lappend widths [tcl::mathfunc::max {*}[lmap line [concat [list $header] $rows] {string length [lindex $line $column]}]]
}
set rule [join [lmap width $widths {string repeat - $width}] "  "]
puts $rule
foreach line [concat [list $header] $rows] {
    puts [join [lmap word $line width $widths {format "%-*s" $width $word}] "  "]
    if {$line eq $header} { puts $rule }
}
puts $rule

# Schedule document
set heading [list "Sink" "Reason" "Target" "Slow arrival" "Slow offset" "Fast arrival" "Fast offset" "Status"]
set widths {}
foreach column {0 1 2 3 4 5 6 7} {
    lappend widths [tcl::mathfunc::max {*}[lmap line [concat [list $heading] $schedule] {string length [lindex $line $column]}]]
}
set border [join [lmap width $widths {string repeat = $width}] "  "]
set document [open $::env(SCHEDULE_RST) w]
puts $document "Skew schedule"
puts $document "============="
puts $document ""
puts $document "Measured on [file tail $::env(CLOCK_DEF)] with parasitics $parasitics, without derates. Arrivals are in"
puts $document "nanoseconds from the clock port. Offsets of core_clk sinks are taken from the mean arrival of the core_clk"
puts $document "registers, which is [ns [dict get $nominal core_clk slow]] ns at the slow corner and [ns [dict get $nominal core_clk fast]] ns at the fast corner."
puts $document ""
puts $document $border
puts $document [join [lmap word $heading width $widths {format "%-*s" $width $word}] "  "]
puts $document $border
foreach line $schedule {
    puts $document [join [lmap word $line width $widths {format "%-*s" $width $word}] "  "]
}
puts $document $border
close $document
puts "skew schedule written to $::env(SCHEDULE_RST)"

if {[llength $failures]} {
    puts "clock_report: [llength $failures] targets missed"
    exit 1
}
puts "clock_report: all targets met"
exit 0
