rtl/clock_gate.sv
tests/unit/sg13g2_slgcp_1.sv
rtl/timing_recovery.sv
tests/unit/timing_recovery_tb.sv
