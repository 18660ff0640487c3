# SRAM read and input paths of the final layout, per macro, in functional mode
# Read: worst setup slack from a macro's clock through its data outputs, at the slow corner. Inputs: worst hold
# slack into its data, address and control pins, at both corners. The figures feed the run records and the
# specification's timing budgets.
foreach name {SRAM_DEF SRAM_SPEF FLOW_HOME PDK_ROOT PROJECT_ROOT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "sram_paths: cannot complete: $name is not set or names no file"
        exit 2
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
define_corners slow fast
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
read_def $::env(SRAM_DEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_SPEF)
}
set ::clock_tree_built 1
suppress_message STA 1010
read_sdc $::env(PROJECT_ROOT)/constraints/kenora_rx_func.sdc
set_propagated_clock [all_clocks]

proc worst {paths} {
    if {![llength $paths]} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}

puts [format "%-45s %12s %12s %12s" "SRAM" "read slow" "hold slow" "hold fast"]
foreach inst [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $inst]
    set outputs [get_pins -quiet $name/*DOUT*]
    set inputs [get_pins -quiet [lmap pattern {A_DIN* B_DIN* A_ADDR* B_ADDR* A_MEN B_MEN A_WEN B_WEN A_REN B_REN} {string cat $name/ $pattern}]]
    set read [worst [find_timing_paths -through $outputs -path_delay max -corner slow]]
    set hold_slow [worst [find_timing_paths -to $inputs -path_delay min -corner slow]]
    set hold_fast [worst [find_timing_paths -to $inputs -path_delay min -corner fast]]
    puts [format "%-45s %12s %12s %12s" $name $read $hold_slow $hold_fast]
}
