name,figure,value
im2c,bench_rx_latency_cycles,2
im2c,bench_rx_sample_cycles,16
im2c,cell_area_um2,1.30522e+06
im2c,core_area_um2,3.42231e+06
im2c,die_area_um2,3.64897e+06
im2c,excepted_endpoints,12508
im2c,exceptions,18
im2c,hold_slack_ns,0.071996
im2c,max_delays_ns,47.299
im2c,multicycles,3
im2c,period_ns,7.299
im2c,power_mw,143.99
im2c,setup_slack_ns,0.133574
im2c,synth_cells,66830
im2c,timed_endpoints,79157
im2c,wire_length_um,5.90523e+06
