# Layout timing, both modes at once
# Layout times test_mode and scan_en free, so that the shift paths get their hold repair beside the functional ones.
source $::env(PROJECT_ROOT)/constraints/kenora_rx_func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_clk shares the functional trees behind the test multiplexers and never runs beside them.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk adc_clk cfg_clk}]

# Scan inputs, beside their functional budgets
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 16.0 -add_delay [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0.0 -add_delay [get_ports {scan_in* scan_en}]

# Functional inputs under scan_clk, as the shift-mode constraints time them, so that repair sees their hold
set shift_inputs [get_ports {adc_data* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan_outside -max 16.0 -add_delay $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 -add_delay $shift_inputs

# Capture under scan_clk
# No mode captures functional data on scan_clk, so only the shift paths into the scan data pins keep their hold
# check there. Without this, repair pads the crossings behind the late adc_clk tree by 2 ns.
# Paths from the ports keep their hold check, since sign-off times the ADC pins into their capture flops under
# scan_clk too.
set_false_path -hold -from [all_registers] -through [get_pins -hierarchical */D] -to [get_clocks scan_clk]

# scan_en is held constant in both modes and gets timed here only so that it receives a buffer tree. Its hold
# against the late adc_clk flops would only add delay cells.
set_false_path -hold -from [get_ports scan_en]
