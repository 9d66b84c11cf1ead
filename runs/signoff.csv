name,figure,value
rx_lane,bench_cycles_per_store,2
rx_lane,bench_read_latency_crc_max,9
rx_lane,bench_read_latency_max,9
rx_lane,cell_area_um2,1854.08
rx_lane,core_area_um2,2817.29
rx_lane,die_area_um2,2951.14
rx_lane,excepted_endpoints,484
rx_lane,exceptions,30
rx_lane,hold_slack_ns,0.003649
rx_lane,max_delays_ns,0.8
rx_lane,period_ns,1
rx_lane,power_mw,3.33006
rx_lane,setup_slack_ns,0.003668
rx_lane,synth_cells,7946
rx_lane,timed_endpoints,12105
rx_lane,wire_length_um,82631.1
