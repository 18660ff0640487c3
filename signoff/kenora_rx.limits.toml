# Kenora-RX receiver: the specification's limits, held in the lock.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the estimate of 31,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                  # static drop per rail

[timing]
max_delay_ns = 7.0               # Gray pointers and held data between clocks, under the shorter period of the pair

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the SoC

# Clocks, each bound to its mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142                # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 8.0                  # 125 MHz, forwarded with the ADC data
uncertainty_ns = [0.05, 0.0]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0                 # 25 MHz host clock
uncertainty_ns = [0.05, 0.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                 # 25 MHz, scan shift only
uncertainty_ns = [0.05, 0.0]

# ADC interface: data valid from 0.6 to 3.4 ns after the adc_clk rising edge at the pins.
# Against the edge that launches it, a word may start to change 3.4 ns after that edge
# and has settled 0.6 ns after the next one.
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [3.4, 8.6]
against = "pin"

# Decision output to the deframer
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

# Register port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Neighbours' drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of the workload run: 125 MBd per channel
[[goal]]
figure = "bench_symbol_rate_mbaud"
min = 124.9

# Die area after the area recovery: 3.4% below the 2,900,000 um2 of the two-grade layout,
# with the outline still derived at the starting utilization of 56%, 3:2, long edges east and west
[[goal]]
figure = "die_area_um2"
max = 2800000

# Standard-cell area of the final layout, fill and decap aside: about 5% below the 1,104,594 um2
# of the two-grade layout
[[goal]]
figure = "cell_area_um2"
max = 1050000

# Power of the workload run at the typical corner, at least 7.5% below the first release's 97.3 mW,
# from clock gating throughout the register banks
[[goal]]
figure = "power_mw"
max = 90.0
