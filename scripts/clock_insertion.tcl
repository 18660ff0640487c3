# Latest core_clk register and the stages of its clock path, at one corner on the final database
# Environment: INSERTION_ODB, INSERTION_SPEF, INSERTION_LIBRARIES, INSERTION_OUT
proc fail {message} { puts "clock_insertion: cannot complete: $message"; exit 2 }
foreach name {INSERTION_ODB INSERTION_SPEF INSERTION_LIBRARIES INSERTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(INSERTION_ODB) $::env(INSERTION_SPEF) $::env(INSERTION_LIBRARIES)] {
    if {![file exists $file]} { fail "missing file $file" }
}

foreach library $::env(INSERTION_LIBRARIES) { read_liberty $library }
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)

# Functional mode, ideal edge at the pin, no derate, as the clock report measures
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
sta::find_timing

proc rise_path {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set fields [split [$path tag]]
        if {[llength $fields] < 5 || [lindex $fields 3] ne "core_clk" || [lindex $fields 4] ne "^"} continue
        if {![string match ^* [lindex $fields 2]]} continue
        if {$latest eq "" || [$path arrival] > [lindex $latest 0]} { set latest [list [$path arrival] $path] }
    }
    $paths finish
    return $latest
}

# Latest register
# SRAMs and clock gates are left out, as in the clock report, so the figure matches its insertion delay.
set worst ""
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_slgcp* $cell]} continue
    set found [rise_path $pin]
    if {$found eq ""} { fail "[get_full_name $pin] has no core_clk arrival" }
    incr count
    if {$worst eq "" || [lindex $found 0] > [lindex $worst 0]} { set worst [list [lindex $found 0] $pin] }
}
if {!$count} { fail "core_clk reaches no register" }
lassign $worst latest sink

# Stages of its clock path
# The report's launch clock section lists every pin from the port to the sink with its delay and arrival.
set sink_cell [get_full_name [$sink instance]]
set output [open $::env(INSERTION_OUT) w]
puts $output "registers\t$count"
puts $output "latest\t[format %.3f [expr {$latest * 1e9}]]\t[get_full_name $sink]"
close $output
set report_file $::env(INSERTION_OUT).report
with_output_to_variable text {
    report_checks -from $sink -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
set report [open $report_file w]
puts $report $text
close $report
puts "clock_insertion: $count registers, latest [format %.3f [expr {$latest * 1e9}]] ns at [get_full_name $sink]"
