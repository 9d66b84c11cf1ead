name,figure,value
cxl_rx_wcb,bench_cycles_per_store,2
cxl_rx_wcb,bench_read_latency_crc_max,9
cxl_rx_wcb,bench_read_latency_max,9
cxl_rx_wcb,cell_area_um2,11429.5
cxl_rx_wcb,core_area_um2,86489.7
cxl_rx_wcb,die_area_um2,93891.9
cxl_rx_wcb,excepted_endpoints,382
cxl_rx_wcb,exceptions,29
cxl_rx_wcb,hold_slack_ns,-0.00833
cxl_rx_wcb,max_delays_ns,0.8
cxl_rx_wcb,period_ns,1
cxl_rx_wcb,power_mw,92.8311
cxl_rx_wcb,setup_slack_ns,-0.130269
cxl_rx_wcb,synth_cells,59555
cxl_rx_wcb,timed_endpoints,57557
cxl_rx_wcb,wire_length_um,1.36005e+06
rx_lane,bench_cycles_per_store,2
rx_lane,bench_read_latency_crc_max,9
rx_lane,bench_read_latency_max,9
rx_lane,cell_area_um2,1878.04
rx_lane,core_area_um2,2875.47
rx_lane,die_area_um2,3010.77
rx_lane,excepted_endpoints,490
rx_lane,exceptions,30
rx_lane,hold_slack_ns,0.00518
rx_lane,max_delays_ns,0.8
rx_lane,period_ns,1
rx_lane,power_mw,3.34523
rx_lane,setup_slack_ns,0.010835
rx_lane,synth_cells,8246
rx_lane,timed_endpoints,12165
rx_lane,wire_length_um,69367.1
