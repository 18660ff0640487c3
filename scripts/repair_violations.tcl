# Nets over the slew, capacitance and fanout limits on a placed database, before repair
define_corners slow fast
foreach library $::env(VIOLATIONS_SLOW_LIBRARIES) {
    read_liberty -corner slow $library
}
foreach library $::env(VIOLATIONS_FAST_LIBRARIES) {
    read_liberty -corner fast $library
}
read_db $::env(VIOLATIONS_ODB)
read_sdc $::env(VIOLATIONS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

set counts [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                 fanout [sta::max_fanout_violation_count]]
puts "repair_violations: counts $counts"

# One line a pin over a limit, with its net
set out [open $::env(VIOLATIONS_OUT) w]
puts $out "rule\tnet\tpin"
foreach {rule option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable report {report_check_types $option -violators}
    set listed 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            set bterm [$block findBTerm $pin]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net eq "NULL"} {
            puts "repair_violations: cannot complete, pin $pin not found"
            exit 2
        }
        puts $out "$rule\t[$net getName]\t$pin"
        incr listed
    }
    if {$listed != [dict get $counts $rule]} {
        puts "repair_violations: cannot complete, the report listed $listed $rule pins of [dict get $counts $rule]"
        exit 2
    }
    puts "repair_violations: $listed $rule pins listed"
}
close $out
