tests/unit/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/symbol_align.sv
tests/unit/symbol_align_tb.sv
