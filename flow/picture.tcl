# Layout picture of one stage's DEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# One pixel for two microns over exactly the die, so that other pictures can be drawn on top
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 2.0 -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] $::env(PICTURE_PNG)
