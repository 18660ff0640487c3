# Kenora-RX functional mode
source /opt/signoff/sdc.tcl

# core_clk
# The speed grade sets the period, and nothing else here differs between the grades. The layout is built at
# 160 MHz (6.25 ns), which covers the 140 MHz grade (7.142 ns); sign-off gives each grade as CORE_PERIOD.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 6.25
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# adc_clk
create_clock -name adc_clk -period 8.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.05 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# The adc_clk tree is built about 3.4 ns late at the slow corner, so that the capture edge falls inside the
# data-valid window once the port buffer and the pin register's reset gate are passed. Until the tree exists, that
# plan stands in as ideal latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 3.4 [get_clocks adc_clk]
}

# cfg_clk
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.05 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Mode
# The clock multiplexers pass the functional clocks and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ADC interface
# Source synchronous and timed against the adc_clk pin, so the capture flops' clock insertion counts in full.
# A word changes from 3.4 ns after the edge that launches it and has settled 0.6 ns after the next edge.
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_clk -max 8.6 $adc_inputs
set_input_delay -clock adc_clk -min 3.4 $adc_inputs

# Decision output
set core_outside [at_mean_arrival core_clk]
set decision_outputs [get_ports dec_*]
set_output_delay {*}$core_outside -max 3.2 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Resets
# Each reset pin is asynchronous and enters a two-flop synchronizer of its own domain.
# The bound keeps the raw reset's wire short, and hold has no meaning for an asynchronous source.
set reset_inputs [get_ports {adc_rst_n core_rst_n cfg_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ADC FIFOs
# Gray write pointers into core_clk, and Gray read pointers and reset flags back into adc_clk.
# Bounded under the shorter period of the pair so that successive pointer changes arrive in order.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Register bridge
# Held address and data with a four-phase request and acknowledge, each synchronized by two flops.
# The held words are stable for the synchronizer depth before they are read, so a 6.0 ns bound suffices.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Scan ports
# Chains 0 to 5 run on core_clk, chain 6 on adc_clk and chain 7 on cfg_clk. The scan inputs reach only the scan data
# pins, which this mode holds off, and each scan output follows the last flop of its chain.
set adc_outside [at_mean_arrival adc_clk]
foreach {outside chains} [list $core_outside {0 1 2 3 4 5} $adc_outside {6} $cfg_outside {7}] {
    foreach chain $chains {
        set_input_delay {*}$outside -max 3.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 3.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
