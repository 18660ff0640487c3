name,figure,value
kenora_rx,bench_symbol_rate_mbaud,125
kenora_rx,cell_area_um2,1.05685e+06
kenora_rx,core_area_um2,2.71677e+06
kenora_rx,die_area_um2,2.89339e+06
kenora_rx,excepted_endpoints,620
kenora_rx,exceptions,16
kenora_rx,hold_slack_ns,0.049045
kenora_rx,max_delays_ns,7
kenora_rx,period_ns,7.142
kenora_rx,power_mw,97.2761
kenora_rx,setup_slack_ns,0.08944
kenora_rx,synth_cells,58406
kenora_rx,timed_endpoints,31928
kenora_rx,wire_length_um,3.67283e+06
