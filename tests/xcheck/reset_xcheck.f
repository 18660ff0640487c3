${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_256x16.sv
rtl/sram_1p_256x48.sv
rtl/adc_capture.sv
rtl/cdc_fifo.sv
rtl/timing_recovery.sv
rtl/symbol_align.sv
rtl/mimo_ffe.sv
rtl/dfe_slicer.sv
rtl/lms_engine.sv
rtl/training.sv
rtl/capture_ring.sv
rtl/cfg_regs.sv
rtl/cfg_bridge.sv
rtl/kenora_rx.sv
tests/xcheck/reset_xcheck_tb.sv
