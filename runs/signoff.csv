name,figure,value
bev_splat,bench_lane_throughput,0.764
bev_splat,cell_area_um2,10112.5
bev_splat,core_area_um2,25063.9
bev_splat,die_area_um2,26689.5
bev_splat,excepted_endpoints,4
bev_splat,exceptions,4
bev_splat,hold_slack_ns,0.005121
bev_splat,max_delays_ns,0.4
bev_splat,period_ns,0.94118
bev_splat,power_mw,62.6767
bev_splat,setup_slack_ns,0.042047
bev_splat,synth_cells,53654
bev_splat,timed_endpoints,54494
bev_splat,wire_length_um,446208
