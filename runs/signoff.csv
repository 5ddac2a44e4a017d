name,figure,value
crypto_lane,bench_cycles_per_line,7.49
crypto_lane,bench_mac_latency_cycles,84
crypto_lane,bench_write_latency_cycles,52
crypto_lane,cell_area_um2,7111.45
crypto_lane,core_area_um2,19263
crypto_lane,die_area_um2,19699.4
crypto_lane,excepted_endpoints,0
crypto_lane,exceptions,1
crypto_lane,hold_slack_ns,0.001504
crypto_lane,period_ns,1
crypto_lane,power_mw,29.7042
crypto_lane,setup_slack_ns,0.010822
crypto_lane,synth_cells,36242
crypto_lane,timed_endpoints,39209
crypto_lane,wire_length_um,364717
crypto_lane-revb,bench_cycles_per_line,6.94
crypto_lane-revb,bench_mac_latency_cycles,84
crypto_lane-revb,bench_write_latency_cycles,50
crypto_lane-revb,cell_area_um2,7124.65
crypto_lane-revb,core_area_um2,19263
crypto_lane-revb,die_area_um2,19699.4
crypto_lane-revb,eco_changed_pct,2.19775
crypto_lane-revb,excepted_endpoints,0
crypto_lane-revb,exceptions,1
crypto_lane-revb,hold_slack_ns,0.003201
crypto_lane-revb,period_ns,1
crypto_lane-revb,power_mw,28.7018
crypto_lane-revb,setup_slack_ns,0.003579
crypto_lane-revb,synth_cells,36242
crypto_lane-revb,timed_endpoints,39209
crypto_lane-revb,wire_length_um,365118
mac_partition,bench_cycles_per_line,6.94
mac_partition,bench_mac_latency_cycles,84
mac_partition,bench_write_latency_cycles,50
mac_partition,cell_area_um2,10236.6
mac_partition,core_area_um2,27026.2
mac_partition,die_area_um2,27531.4
mac_partition,excepted_endpoints,0
mac_partition,exceptions,1
mac_partition,hold_slack_ns,-0.12569
mac_partition,period_ns,1
mac_partition,power_mw,55.3309
mac_partition,setup_slack_ns,-0.199086
mac_partition,synth_cells,40359
mac_partition,timed_endpoints,61349
mac_partition,wire_length_um,803087
write_engine,bench_cycles_per_line,6.94
write_engine,bench_mac_latency_cycles,84
write_engine,bench_write_latency_cycles,50
write_engine,cell_area_um2,7142.55
write_engine,core_area_um2,160301
write_engine,die_area_um2,161226
write_engine,excepted_endpoints,8
write_engine,exceptions,9
write_engine,hold_slack_ns,0.003997
write_engine,max_delays_ns,0.8
write_engine,period_ns,1
write_engine,power_mw,214.093
write_engine,setup_slack_ns,-0.048465
write_engine,synth_cells,24465
write_engine,timed_endpoints,46418
write_engine,wire_length_um,789640
