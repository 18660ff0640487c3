# Kenora-RX scan shift mode
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.05 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# The clock multiplexers pass scan_clk to every tree, and the scan flops and clock gates take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# Functional ports
# While the chains shift, the functional inputs reach only data pins that scan_en holds off, and the outputs follow
# the chains. They keep a budget on scan_clk so that every port stays timed.
set functional_inputs [get_ports {adc_data* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set functional_outputs [get_ports {dec_* cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 16.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# Resets
# The reset pins stay asynchronous in shift mode and enter the reset synchronizers, which are not on a chain.
# As in functional mode their wire is bounded and hold has no meaning for an asynchronous source.
set reset_inputs [get_ports {adc_rst_n core_rst_n cfg_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
