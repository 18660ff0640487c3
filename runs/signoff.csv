name,figure,value
kenora_rx,bench_symbol_rate_mbaud,124.987
kenora_rx,cell_area_um2,1.04802e+06
kenora_rx,core_area_um2,2.71289e+06
kenora_rx,die_area_um2,2.88941e+06
kenora_rx,excepted_endpoints,620
kenora_rx,exceptions,16
kenora_rx,hold_slack_ns,0.046572
kenora_rx,max_delays_ns,7
kenora_rx,period_ns,7.142
kenora_rx,power_mw,95.3177
kenora_rx,setup_slack_ns,0.147415
kenora_rx,synth_cells,58122
kenora_rx,timed_endpoints,31912
kenora_rx,wire_length_um,3.50265e+06
