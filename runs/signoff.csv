name,figure,value
crypto_lane,bench_cycles_per_line,6.94
crypto_lane,bench_mac_latency_cycles,84
crypto_lane,bench_write_latency_cycles,52
crypto_lane,cell_area_um2,7159.73
crypto_lane,core_area_um2,19263
crypto_lane,die_area_um2,19699.4
crypto_lane,excepted_endpoints,0
crypto_lane,exceptions,2
crypto_lane,hold_slack_ns,0.000309
crypto_lane,period_ns,1
crypto_lane,power_mw,28.7631
crypto_lane,setup_slack_ns,0.011892
crypto_lane,synth_cells,36242
crypto_lane,timed_endpoints,31636
crypto_lane,wire_length_um,374486
