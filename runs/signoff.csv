name,figure,value
kenora_rx,bench_symbol_rate_mbaud,125.013
kenora_rx,cell_area_um2,1.01674e+06
kenora_rx,core_area_um2,2.61835e+06
kenora_rx,die_area_um2,2.79178e+06
kenora_rx,excepted_endpoints,614
kenora_rx,exceptions,16
kenora_rx,hold_slack_ns,0.028264
kenora_rx,max_delays_ns,6
kenora_rx,period_ns,7.142
kenora_rx,power_mw,78.695
kenora_rx,setup_slack_ns,0.348838
kenora_rx,synth_cells,53286
kenora_rx,timed_endpoints,30428
kenora_rx,wire_length_um,3.5668e+06
kenora_rx-release_1_2,bench_symbol_rate_mbaud,125
kenora_rx-release_1_2,cell_area_um2,1.05009e+06
kenora_rx-release_1_2,core_area_um2,2.67526e+06
kenora_rx-release_1_2,die_area_um2,2.85055e+06
kenora_rx-release_1_2,excepted_endpoints,612
kenora_rx-release_1_2,exceptions,16
kenora_rx-release_1_2,hold_slack_ns,0.053653
kenora_rx-release_1_2,max_delays_ns,7
kenora_rx-release_1_2,period_ns,7.142
kenora_rx-release_1_2,power_mw,78.8434
kenora_rx-release_1_2,setup_slack_ns,0.309267
kenora_rx-release_1_2,synth_cells,54761
kenora_rx-release_1_2,timed_endpoints,32572
kenora_rx-release_1_2,wire_length_um,3.5299e+06
kenora_rx-release_2_1,bench_symbol_rate_mbaud,125
kenora_rx-release_2_1,cell_area_um2,1.08103e+06
kenora_rx-release_2_1,core_area_um2,2.67526e+06
kenora_rx-release_2_1,die_area_um2,2.85055e+06
kenora_rx-release_2_1,excepted_endpoints,624
kenora_rx-release_2_1,exceptions,16
kenora_rx-release_2_1,hold_slack_ns,0.07921
kenora_rx-release_2_1,max_delays_ns,7
kenora_rx-release_2_1,period_ns,7.142
kenora_rx-release_2_1,power_mw,82.4176
kenora_rx-release_2_1,setup_slack_ns,0.274146
kenora_rx-release_2_1,synth_cells,54786
kenora_rx-release_2_1,timed_endpoints,32722
kenora_rx-release_2_1,wire_length_um,3.72709e+06
kenora_rx_160,bench_symbol_rate_mbaud,125
kenora_rx_160,cell_area_um2,1.01674e+06
kenora_rx_160,core_area_um2,2.61835e+06
kenora_rx_160,die_area_um2,2.79178e+06
kenora_rx_160,excepted_endpoints,614
kenora_rx_160,exceptions,16
kenora_rx_160,hold_slack_ns,0.028264
kenora_rx_160,max_delays_ns,6
kenora_rx_160,period_ns,6.25
kenora_rx_160,power_mw,85.2659
kenora_rx_160,setup_slack_ns,0.344824
kenora_rx_160,synth_cells,53286
kenora_rx_160,timed_endpoints,30428
kenora_rx_160,wire_length_um,3.5668e+06
