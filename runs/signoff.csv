name,figure,value
bev_splat,bench_lane_throughput,0.7637
bev_splat,cell_area_um2,10114.5
bev_splat,core_area_um2,25119
bev_splat,die_area_um2,26695.7
bev_splat,excepted_endpoints,4
bev_splat,exceptions,4
bev_splat,hold_slack_ns,0.005528
bev_splat,max_delays_ns,0.4
bev_splat,period_ns,0.94118
bev_splat,power_mw,62.314
bev_splat,setup_slack_ns,0.04121
bev_splat,synth_cells,52719
bev_splat,timed_endpoints,55012
bev_splat,wire_length_um,433664
