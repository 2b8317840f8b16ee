name,figure,value
im2c,bench_rx_latency_cycles,2
im2c,bench_rx_sample_cycles,16
im2c,cell_area_um2,1.27965e+06
im2c,core_area_um2,3.42231e+06
im2c,die_area_um2,3.64897e+06
im2c,excepted_endpoints,12156
im2c,exceptions,16
im2c,hold_slack_ns,0.000259
im2c,max_delays_ns,47.299
im2c,period_ns,7.299
im2c,power_mw,142.313
im2c,setup_slack_ns,-0.744197
im2c,synth_cells,66810
im2c,timed_endpoints,78267
im2c,wire_length_um,5.7696e+06
