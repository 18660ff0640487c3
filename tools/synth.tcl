# Synthesis of kenora_rx at the slow corner
# Words: output folder, top module, FFE_DIRECT_TAPS, constraints file, then the RTL files.
lassign $argv out_dir top taps sdc_file
set sources [lrange $argv 4 end]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $::env(NUM_CORES)

# Libraries
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef -library $sram_dir/lef/$sram.lef
}

# Cells left to later steps
# Scan flops come in at the scan swap and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers
# Registers keep their names and polarity. Synthesis may join registers that are equal from reset on, such as the
# per-channel copies of one enable (219 bits in the release 3.0 RTL), which the sign-off's RTL comparison follows.
set_design_rules -same_polarity

# Design
read_rtl -top $top -parameter FFE_DIRECT_TAPS=$taps -ignore_assertions {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence proof of the netlists that come from this run.
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/$top.v
