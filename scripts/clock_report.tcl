# Clock figures and the skew schedule at the slow and fast corners
set corners {slow fast}
set insertion_limit 2.7
set skew_limit 0.6
set offset_limit 1.0

# Scheduled targets at the slow corner, and the fast corner's cell delay as a share of the slow corner's
set fast_scale 0.45
set sram_window [dict create slow {-0.7 -0.4}]
dict set sram_window fast [lmap bound [dict get $sram_window slow] {expr {$bound * $fast_scale}}]
set adc_target [dict create slow 3.4 fast 1.5]

# Window in which the ADC capture clock keeps the data valid
# The lower edges count the input path traced on the first layout at 6.25 ns (pin to flop: 1.006 ns slow and
# 0.391 ns fast, the repair inverters on the ADC nets included), setup, uncertainty and the 5% derate.
set adc_window [dict create slow {2.0 3.7} fast {1.25 3.5}]

proc fail {message} {
    puts "clock_report: cannot complete: $message"
    exit 2
}

foreach name {CLOCK_DEF FLOW_HOME PDK_ROOT SCHEDULE_RST CLOCK_FIGURES RUN_NAME} {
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

# Functional clocks at their pins, test multiplexers passing them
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
    set parasitics "extracted parasitics ([file tail $::env(CLOCK_SPEF)], read at both corners)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# Rising-edge arrival at a clock pin, {corner seconds}
# Arrivals carry no derate and start from an ideal edge at the clock pin. The sign-off's 5% derate spreads early and
# late arrivals about these values, and its port budgets count from their midpoint.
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

proc ns {seconds} { format %.3f [expr {abs($seconds) < 5e-13 ? 0.0 : $seconds * 1e9}] }

# Register clock pins of a clock, {name {corner seconds}}
# SRAMs and clock gates are no registers here. Their clock pins either carry a planned offset or feed the registers.
proc registers {clock} {
    set found {}
    set missing {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell in $::macros || [string match sg13g2_slgcp* $cell]} continue
        set times [arrivals $pin $clock]
        if {[dict size $times] != [llength $::corners]} {
            lappend missing [get_full_name $pin]
            continue
        }
        dict set found [get_full_name $pin] $times
    }
    if {[llength $missing]} {
        fail "[llength $missing] $clock clock pins have no rising arrival at both corners, first [lindex $missing 0]"
    }
    if {![dict size $found]} { fail "$clock reaches no register" }
    return $found
}

# Earliest, latest and mean arrival of a set of sinks at one corner
proc spread {sinks corner} {
    set times [lmap {name values} $sinks { dict get $values $corner }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc between {value window} {
    lassign $window low high
    expr {$value >= $low * 1e-9 - 5e-13 && $value <= $high * 1e-9 + 5e-13}
}

# Functional sinks
sta::find_timing
set sinks {}
foreach clock {core_clk adc_clk cfg_clk} {
    dict set sinks $clock [registers $clock]
}

# SRAM clock pins
# The SRAM timing models are not edge-triggered registers to the timer, so their clock pins are found by master.
set sram_pins {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {![string match *_CLK $pin_name] || [string match *BIST* $pin_name]} continue
        if {[get_nets -of_objects $pin] eq ""} continue
        set times [arrivals $pin core_clk]
        if {[dict size $times] != [llength $corners]} { fail "[get_full_name $pin] has no core_clk arrival at both corners" }
        dict set sram_pins [get_full_name $pin] $times
    }
}
set sram_count [llength [lsort -unique [lmap name [dict keys $sram_pins] {file dirname $name}]]]
if {$sram_count != 7} { fail "expected seven SRAM macros on core_clk, found $sram_count" }

set decision_pins [dict filter [dict get $sinks core_clk] key u_dfe_slicer.decision_*]
if {![dict size $decision_pins]} { fail "no DFE decision registers (u_dfe_slicer.decision_*) found" }

set adc_capture_pins {}
foreach endpoint [get_fanout -from [get_ports adc_data*] -endpoints_only -flat] {
    set clock_pin [get_pins -of_objects [$endpoint instance] -filter "name == CLK"]
    if {[llength $clock_pin] != 1} continue
    set name [get_full_name $clock_pin]
    if {[dict exists $sinks adc_clk $name]} { dict set adc_capture_pins $name [dict get $sinks adc_clk $name] }
}
if {[dict size $adc_capture_pins] != 64} {
    fail "expected 64 ADC capture flops behind adc_data, found [dict size $adc_capture_pins]"
}

# Shift mode
# The multiplexers at the tree roots pass scan_clk, and scan_en holds every clock gate open.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
sta::find_timing
dict set sinks scan_clk [registers scan_clk]

# Figures by clock and corner
set failures {}
set checks {}
set figure_rows {}
set csv [list "item,corner,figure,value_ns,limit,result"]
proc judge {name passed} {
    lappend ::checks [list $name [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} { lappend ::failures $name }
    expr {$passed ? "met" : "MISSED"}
}

set nominal {}
foreach clock {core_clk adc_clk cfg_clk scan_clk} {
    set row [list $clock [dict size [dict get $sinks $clock]]]
    set worst_latest 0
    set worst_skew 0
    foreach corner $corners {
        lassign [spread [dict get $sinks $clock] $corner] early late mean
        dict set nominal $clock $corner $mean
        lappend row [ns $late] [ns $mean] [ns [expr {$late - $early}]]
        lappend csv "$clock,$corner,insertion_latest,[ns $late],,"
        lappend csv "$clock,$corner,insertion_mean,[ns $mean],,"
        lappend csv "$clock,$corner,unintended_skew,[ns [expr {$late - $early}]],,"
        set worst_latest [expr {max($worst_latest, $late)}]
        set worst_skew [expr {max($worst_skew, $late - $early)}]
    }
    set verdicts {}
    set limits {}
    if {$clock eq "core_clk"} {
        lappend limits "insertion <= $insertion_limit"
        lappend verdicts [judge "core_clk insertion delay" [expr {$worst_latest <= $insertion_limit * 1e-9}]]
        lappend csv "core_clk,both,insertion_latest_worst,[ns $worst_latest],$insertion_limit,[lindex $verdicts end]"
    }
    if {$clock ne "scan_clk"} {
        lappend limits "skew <= $skew_limit"
        lappend verdicts [judge "$clock unintended skew" [expr {$worst_skew <= $skew_limit * 1e-9}]]
        lappend csv "$clock,both,unintended_skew_worst,[ns $worst_skew],$skew_limit,[lindex $verdicts end]"
    }
    lappend row [expr {[llength $limits] ? [join $limits ", "] : "reported"}]
    lappend row [expr {[llength $verdicts] ? ("MISSED" in $verdicts ? "MISSED" : "met") : "-"}]
    lappend figure_rows $row
}

# Skew schedule
# SRAM offsets count from the core_clk register mean at the same corner. Each corner has its own window, and every
# offset also stays within the offset limit of that mean.
set schedule {}
foreach name [lsort [dict keys $sram_pins]] {
    set row [list $name "SRAM read time and input hold"]
    set results {}
    foreach corner $corners {
        set arrival [dict get $sram_pins $name $corner]
        set offset [expr {$arrival - [dict get $nominal core_clk $corner]}]
        set window [dict get $sram_window $corner]
        set passed [expr {[between $offset $window] && abs($offset) <= $offset_limit * 1e-9}]
        lappend results [judge "offset of $name at $corner" $passed]
        lappend row [format "%.3f to %.3f" {*}$window] "[ns $arrival] ([ns $offset])"
        lappend csv "$name,$corner,offset,[ns $offset],[format %.3f:%.3f {*}$window],[lindex $results end]"
    }
    lappend row [expr {"MISSED" in $results ? "MISSED" : "met"}]
    lappend schedule $row
}

set row [list "u_dfe_slicer.decision_* ([dict size $decision_pins] registers)" "DFE loop, no offset"]
set results {}
foreach corner $corners {
    lassign [spread $decision_pins $corner] early late mean
    set low [expr {$early - [dict get $nominal core_clk $corner]}]
    set high [expr {$late - [dict get $nominal core_clk $corner]}]
    set passed [expr {max(abs($low), abs($high)) <= $offset_limit * 1e-9}]
    lappend results [judge "offset of the DFE decision registers at $corner" $passed]
    lappend row [format "%.3f to %.3f" -$offset_limit $offset_limit] "[ns $early]..[ns $late] ([ns $low]..[ns $high])"
    lappend csv "u_dfe_slicer.decision_*,$corner,offset_earliest,[ns $low],,"
    lappend csv "u_dfe_slicer.decision_*,$corner,offset_latest,[ns $high],[format %.3f:%.3f -$offset_limit $offset_limit],[lindex $results end]"
}
lappend row [expr {"MISSED" in $results ? "MISSED" : "met"}]
lappend schedule $row

# The ADC capture arrival is judged against its target and the capture window of that corner.
set row [list "ADC capture flops (64, behind adc_data)" "capture edge inside the data-valid window"]
set results {}
foreach corner $corners {
    lassign [spread $adc_capture_pins $corner] early late mean
    set target [dict get $adc_target $corner]
    lassign [dict get $adc_window $corner] window_low window_high
    set window [list [expr {max($window_low, $target - $offset_limit)}] [expr {min($window_high, $target + $offset_limit)}]]
    set passed [expr {[between $early $window] && [between $late $window]}]
    lappend results [judge "ADC capture arrival at $corner" $passed]
    lappend row [format "%.1f (%.1f to %.1f)" $target {*}$window] "[ns $early]..[ns $late]"
    lappend csv "adc_capture,$corner,arrival_earliest,[ns $early],,"
    lappend csv "adc_capture,$corner,arrival_latest,[ns $late],[format %.3f:%.3f {*}$window],[lindex $results end]"
}
lappend row [expr {"MISSED" in $results ? "MISSED" : "met"}]
lappend schedule $row

# Tables
proc table {heading lines rule} {
    set widths {}
    foreach column [lsearch -all $heading *] {
        lappend widths [tcl::mathfunc::max {*}[lmap line [concat [list $heading] $lines] {string length [lindex $line $column]}]]
    }
    set border [join [lmap width $widths {string repeat $rule $width}] "  "]
    set text [list $border [string trimright [join [lmap word $heading width $widths {format "%-*s" $width $word}] "  "]] $border]
    foreach line $lines {
        lappend text [string trimright [join [lmap word $line width $widths {format "%-*s" $width $word}] "  "]]
    }
    lappend text $border
    join $text "\n"
}

set figure_heading {Clock Registers "Slow latest" "Slow mean" "Slow skew" "Fast latest" "Fast mean" "Fast skew" Limits Result}
set schedule_heading {Sink Reason "Slow target" "Slow arrival (offset)" "Fast target" "Fast arrival (offset)" Result}

puts "Clock figures of [file tail $::env(CLOCK_DEF)], $parasitics, in ns"
puts [table $figure_heading $figure_rows -]
puts ""
puts [table $schedule_heading $schedule -]
puts ""
puts [table {Check Result} $checks -]

# Schedule document and figures
set document [open $::env(SCHEDULE_RST) w]
puts $document "Skew schedule"
puts $document "============="
puts $document ""
puts $document "Generated by scripts/clock_report.tcl (make check-clocks) on run $::env(RUN_NAME)."
puts $document "Measured on [file tail $::env(CLOCK_DEF)] with $parasitics, without derate, in ns from the clock pin."
puts $document "scan_clk is measured in shift mode and the other clocks in functional mode. The figures and targets are"
puts $document "defined in the Kenora-RX specification, section \"Clock trees and skew schedule\"."
puts $document ""
puts $document "Clock figures"
puts $document "-------------"
puts $document ""
puts $document "The mean is the latency that the SoC balances against. Skew is the latest minus the earliest register."
puts $document ""
puts $document [table $figure_heading $figure_rows =]
puts $document ""
puts $document "Scheduled offsets"
puts $document "-----------------"
puts $document ""
puts $document "Offsets count from the core_clk mean at the same corner, and the ADC capture flops' target is their arrival."
puts $document ""
puts $document [table $schedule_heading $schedule =]
puts $document ""
if {[llength $failures]} {
    puts $document "Targets missed: [join $failures {, }]."
} else {
    puts $document "Every target is met."
}
close $document
puts "skew schedule written to $::env(SCHEDULE_RST)"

set figures [open $::env(CLOCK_FIGURES) w]
puts $figures [join $csv "\n"]
close $figures
puts "clock figures written to $::env(CLOCK_FIGURES)"

if {[llength $failures]} {
    puts "clock_report: [llength $failures] of [llength $checks] targets missed"
    exit 1
}
puts "clock_report: all [llength $checks] targets met"
exit 0
