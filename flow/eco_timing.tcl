# Timing of one mode at one corner, for the ECO stage
# Only this corner's libraries are read. With several corners loaded, clock latencies of one corner leak into
# the figures of the other.
set corner $::env(ECO_CORNER)
define_corners $corner
foreach library $::env(ECO_LIBRARIES) {
    read_liberty -corner $corner $library
}
read_db $::env(ECO_ODB)

# Parasitics
source $::env(PROJECT_ROOT)/flow/eco_parasitics.tcl
eco_parasitics $::env(ECO_SPEF) $corner

# Constraints with the built trees
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Figures
# An endpoint fails when its slack is at or below the margin of the ECO settings.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(ECO_FIGURES) w]
puts $report "setup_wns [format %.4f [worst_slack -max]]"
puts $report "setup_tns [format %.4f [total_negative_slack -max]]"
puts $report "hold_wns [format %.4f [worst_slack -min]]"
puts $report "hold_tns [format %.4f [total_negative_slack -min]]"

foreach {side margin check} [list max $setup_margin setup min $hold_margin hold] {
    set paths [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
    puts $report "${check}_failing [llength $paths]"
    set ends [lsort -real -index 0 [lmap path $paths {
        list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
             [get_full_name [get_property $path startpoint]]
    }]]
    foreach end [lrange $ends 0 49] {
        lassign $end slack endpoint startpoint
        puts $report "${check}_end [format %.4f $slack] $endpoint $startpoint"
    }
}

puts $report "max_slew [sta::max_slew_violation_count]"
puts $report "max_capacitance [sta::max_capacitance_violation_count]"
puts $report "max_fanout [sta::max_fanout_violation_count]"
close $report

report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
