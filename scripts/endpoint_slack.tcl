# Slack of every endpoint within a window of a miss, timed as the ECO stage times a layout
# One mode at one corner, only this corner's libraries loaded.
set corner $::env(ECO_CORNER)
define_corners $corner
foreach library $::env(ECO_LIBRARIES) {
    read_liberty -corner $corner $library
}
read_db $::env(ECO_ODB)

source $::env(PROJECT_ROOT)/flow/eco_parasitics.tcl
eco_parasitics $::env(ECO_SPEF) $corner

set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $side -slack_max $::env(ENDPOINT_WINDOW) -group_path_count 10000000 \
               -endpoint_path_count 1]
set report [open $::env(ENDPOINT_OUT) w]
foreach path $paths {
    puts $report "[format %.5f [get_property $path slack]]\t[get_full_name [get_property $path endpoint]]"
}
close $report
puts "endpoint_slack: [llength $paths] endpoints within $::env(ENDPOINT_WINDOW) ns at the $corner corner"
