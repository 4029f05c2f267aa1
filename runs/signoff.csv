name,figure,value
bev_splat,bench_lane_throughput,0.6291
bev_splat,cell_area_um2,10739.5
bev_splat,core_area_um2,26889.2
bev_splat,die_area_um2,27696.9
bev_splat,excepted_endpoints,4
bev_splat,exceptions,3
bev_splat,hold_slack_ns,0.008609
bev_splat,max_delays_ns,0.4
bev_splat,period_ns,0.94118
bev_splat,power_mw,64.7826
bev_splat,setup_slack_ns,0.04165
bev_splat,synth_cells,57382
bev_splat,timed_endpoints,72263
bev_splat,wire_length_um,481739
bev_splat_1200,bench_lane_throughput,0.6291
bev_splat_1200,cell_area_um2,11007.4
bev_splat_1200,core_area_um2,26889.2
bev_splat_1200,die_area_um2,27696.9
bev_splat_1200,excepted_endpoints,4
bev_splat_1200,exceptions,3
bev_splat_1200,hold_slack_ns,0.007458
bev_splat_1200,max_delays_ns,0.4
bev_splat_1200,period_ns,0.83333
bev_splat_1200,power_mw,73.5515
bev_splat_1200,setup_slack_ns,0.030346
bev_splat_1200,synth_cells,58060
bev_splat_1200,timed_endpoints,73095
bev_splat_1200,wire_length_um,509786
bev_splat_bank16,bench_lane_throughput,0.789
bev_splat_bank16,cell_area_um2,13405.9
bev_splat_bank16,core_area_um2,35558.3
bev_splat_bank16,die_area_um2,36428.1
bev_splat_bank16,excepted_endpoints,4
bev_splat_bank16,exceptions,3
bev_splat_bank16,hold_slack_ns,0.007082
bev_splat_bank16,max_delays_ns,0.4
bev_splat_bank16,period_ns,0.94118
bev_splat_bank16,power_mw,100.313
bev_splat_bank16,setup_slack_ns,0.034569
bev_splat_bank16,synth_cells,71102
bev_splat_bank16,timed_endpoints,91659
bev_splat_bank16,wire_length_um,639371
bev_splat_compact,bench_lane_throughput,0.6291
bev_splat_compact,cell_area_um2,10973.4
bev_splat_compact,core_area_um2,21757
bev_splat_compact,die_area_um2,22852.2
bev_splat_compact,excepted_endpoints,4
bev_splat_compact,exceptions,3
bev_splat_compact,hold_slack_ns,0.007322
bev_splat_compact,max_delays_ns,0.4
bev_splat_compact,period_ns,0.94118
bev_splat_compact,power_mw,64.9992
bev_splat_compact,setup_slack_ns,0.04161
bev_splat_compact,synth_cells,58363
bev_splat_compact,timed_endpoints,73093
bev_splat_compact,wire_length_um,500744
bev_splat_compact_eco,bench_lane_throughput,0.6291
bev_splat_compact_eco,cell_area_um2,10973.4
bev_splat_compact_eco,core_area_um2,21757
bev_splat_compact_eco,die_area_um2,22852.2
bev_splat_compact_eco,excepted_endpoints,4
bev_splat_compact_eco,exceptions,3
bev_splat_compact_eco,hold_slack_ns,0.00728
bev_splat_compact_eco,max_delays_ns,0.4
bev_splat_compact_eco,period_ns,0.94118
bev_splat_compact_eco,power_mw,65.0016
bev_splat_compact_eco,setup_slack_ns,0.04161
bev_splat_compact_eco,synth_cells,58060
bev_splat_compact_eco,timed_endpoints,73103
bev_splat_compact_eco,wire_length_um,502419
bev_splat_lowpower,bench_lane_throughput,0.6291
bev_splat_lowpower,cell_area_um2,10849.4
bev_splat_lowpower,core_area_um2,21757
bev_splat_lowpower,die_area_um2,22852.2
bev_splat_lowpower,excepted_endpoints,4
bev_splat_lowpower,exceptions,3
bev_splat_lowpower,hold_slack_ns,0.00759
bev_splat_lowpower,logic_power_mw,26.8122
bev_splat_lowpower,max_delays_ns,0.4
bev_splat_lowpower,period_ns,0.94118
bev_splat_lowpower,power_mw,59.9718
bev_splat_lowpower,setup_slack_ns,0.045291
bev_splat_lowpower,synth_cells,57266
bev_splat_lowpower,timed_endpoints,73308
bev_splat_lowpower,wire_length_um,495236
bev_splat_saturation,bench_lane_throughput,0.6291
bev_splat_saturation,cell_area_um2,10930.6
bev_splat_saturation,core_area_um2,26889.2
bev_splat_saturation,die_area_um2,27696.9
bev_splat_saturation,excepted_endpoints,4
bev_splat_saturation,exceptions,3
bev_splat_saturation,hold_slack_ns,0.006643
bev_splat_saturation,max_delays_ns,0.4
bev_splat_saturation,period_ns,0.94118
bev_splat_saturation,power_mw,64.8924
bev_splat_saturation,setup_slack_ns,0.039523
bev_splat_saturation,synth_cells,58363
bev_splat_saturation,timed_endpoints,73093
bev_splat_saturation,wire_length_um,493395
