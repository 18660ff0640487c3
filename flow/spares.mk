# Spare cells
# Gates for fixes in metal only, about 2% of the cell area (doc/plan.rst, "Spare cells"). The counts are those that
# the grid gives on this floorplan. The floorplan check adds their area to the starting utilization, and the
# placement stops if the grid gives other counts.
export SPARE_PITCH = 114
export SPARE_GROUP_CELLS = inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 \
                           aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 \
                           buf1 sg13g2_buf_1 buf4 sg13g2_buf_4
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCK_GATE = sg13g2_slgcp_1
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
export SPARE_TIES = 3
export SPARE_CONTROL_UNITS = u_training u_symbol_align u_capture_ring u_cfg_bridge u_cfg_regs g_fifo u_adc_capture \
                             u_adc_reset u_cfg_reset u_core_reset u_adc_flag_sync u_core_flag_sync
export SPARE_CONTROL_GROUPS = core_clk 4 adc_clk 3 cfg_clk 3
# Reach along x and y from any logic cell, and from every signal pin moved onto the core's edge, at global
# placement, short of the spare check's bounds of 130 and 260 um
export SPARE_REACH_GATES = 113
export SPARE_REACH_SEQUENTIAL = 235
export SPARE_GROUPS = 135
export SPARE_FLOPS = 69
export SPARE_CLOCK_GATES = 48
