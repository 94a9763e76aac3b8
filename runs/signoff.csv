name,figure,value
whinchat_fbd,bench_cycles,8270
whinchat_fbd,bench_latency_cycles,7
whinchat_fbd,bench_records_per_cycle,1
whinchat_fbd,cell_area_um2,2914.35
whinchat_fbd,core_area_um2,10254.1
whinchat_fbd,die_area_um2,11172.2
whinchat_fbd,excepted_endpoints,1432
whinchat_fbd,exceptions,15
whinchat_fbd,hold_slack_ns,0.00098
whinchat_fbd,latency_spread_cycles,0
whinchat_fbd,max_delays_ns,1.25
whinchat_fbd,period_ns,1.25
whinchat_fbd,power_mw,89.6223
whinchat_fbd,setup_slack_ns,0.059902
whinchat_fbd,synth_cells,16254
whinchat_fbd,timed_endpoints,9745
whinchat_fbd,wire_length_um,246644
whinchat_fbd_1ghz,bench_cycles,8446
whinchat_fbd_1ghz,bench_latency_cycles,8
whinchat_fbd_1ghz,bench_records_per_cycle,1
whinchat_fbd_1ghz,cell_area_um2,3086.73
whinchat_fbd_1ghz,core_area_um2,10254.1
whinchat_fbd_1ghz,die_area_um2,11172.2
whinchat_fbd_1ghz,excepted_endpoints,1476
whinchat_fbd_1ghz,exceptions,15
whinchat_fbd_1ghz,hold_slack_ns,0.004051
whinchat_fbd_1ghz,latency_spread_cycles,0
whinchat_fbd_1ghz,max_delays_ns,1
whinchat_fbd_1ghz,period_ns,1
whinchat_fbd_1ghz,power_mw,112.986
whinchat_fbd_1ghz,setup_slack_ns,0.017011
whinchat_fbd_1ghz,synth_cells,17564
whinchat_fbd_1ghz,timed_endpoints,10783
whinchat_fbd_1ghz,wire_length_um,229815
whinchat_fbd_b0,bench_cycles,8270
whinchat_fbd_b0,bench_latency_cycles,7
whinchat_fbd_b0,bench_records_per_cycle,1
whinchat_fbd_b0,cell_area_um2,3000.68
whinchat_fbd_b0,core_area_um2,10254.1
whinchat_fbd_b0,die_area_um2,11172.2
whinchat_fbd_b0,eco_changed_cells,0
whinchat_fbd_b0,excepted_endpoints,1432
whinchat_fbd_b0,exceptions,15
whinchat_fbd_b0,hold_slack_ns,0.002871
whinchat_fbd_b0,latency_spread_cycles,0
whinchat_fbd_b0,max_delays_ns,1.25
whinchat_fbd_b0,period_ns,1.25
whinchat_fbd_b0,power_mw,89.7454
whinchat_fbd_b0,setup_slack_ns,0.131979
whinchat_fbd_b0,synth_cells,19362
whinchat_fbd_b0,timed_endpoints,9745
whinchat_fbd_b0,wire_length_um,251329
whinchat_fbd_w3,bench_cycles,7518
whinchat_fbd_w3,bench_latency_cycles,7
whinchat_fbd_w3,bench_records_per_cycle,1
whinchat_fbd_w3,cell_area_um2,2786.03
whinchat_fbd_w3,core_area_um2,8217.87
whinchat_fbd_w3,die_area_um2,9042.52
whinchat_fbd_w3,excepted_endpoints,1432
whinchat_fbd_w3,exceptions,15
whinchat_fbd_w3,hold_slack_ns,0.00488
whinchat_fbd_w3,latency_spread_cycles,0
whinchat_fbd_w3,max_delays_ns,1.25
whinchat_fbd_w3,period_ns,1.25
whinchat_fbd_w3,power_mw,68.8305
whinchat_fbd_w3,setup_slack_ns,0.040126
whinchat_fbd_w3,synth_cells,14788
whinchat_fbd_w3,timed_endpoints,9205
whinchat_fbd_w3,wire_length_um,207029
