name,figure,value
kenora_rx,bench_symbol_rate_mbaud,124.987
kenora_rx,cell_area_um2,1.04299e+06
kenora_rx,core_area_um2,2.71483e+06
kenora_rx,die_area_um2,2.8914e+06
kenora_rx,excepted_endpoints,620
kenora_rx,exceptions,16
kenora_rx,hold_slack_ns,0.072612
kenora_rx,max_delays_ns,7
kenora_rx,period_ns,7.142
kenora_rx,power_mw,94.8861
kenora_rx,setup_slack_ns,0.374601
kenora_rx,synth_cells,58262
kenora_rx,timed_endpoints,31912
kenora_rx,wire_length_um,3.49659e+06
