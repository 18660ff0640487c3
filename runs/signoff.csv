name,figure,value
kenora_rx,bench_symbol_rate_mbaud,124.987
kenora_rx,cell_area_um2,1.05053e+06
kenora_rx,core_area_um2,2.71386e+06
kenora_rx,die_area_um2,2.8904e+06
kenora_rx,excepted_endpoints,612
kenora_rx,exceptions,16
kenora_rx,hold_slack_ns,0.077184
kenora_rx,max_delays_ns,7
kenora_rx,period_ns,7.142
kenora_rx,power_mw,97.3529
kenora_rx,setup_slack_ns,0.15528
kenora_rx,synth_cells,58090
kenora_rx,timed_endpoints,31876
kenora_rx,wire_length_um,3.57141e+06
