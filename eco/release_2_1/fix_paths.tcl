# Setup and hold slack of the paths of the release 2.1 fix, in mode func at one corner
foreach library $::env(FIX_LIBRARIES) {
    read_liberty $library
}
read_db $::env(FIX_RESULTS)/6_final.odb
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIX_RESULTS)/6_final.spef

# The sign-off's on-chip variation
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set delay $::env(FIX_DELAY)
foreach flop {spare_001_flop spare_092_flop spare_013_flop spare_014_flop} {
    report_checks -to [get_pins $flop/D] -path_delay $delay -group_path_count 1 -format end
    report_checks -from [get_pins $flop/CLK] -path_delay $delay -group_path_count 1 -format end
}
foreach net {eco21_reference_term_n eco21_reference_term_0 eco21_reference_term_1 eco21_reference_term_2 eco21_reference_term_3} {
    report_checks -through [get_nets $net] -path_delay $delay -group_path_count 1 -format end
}
