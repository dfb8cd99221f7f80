name,figure,value
mpe,bench_after_errors_edges_per_kcycle,410.7
mpe,bench_cycles,54672
mpe,bench_edges_per_kcycle,410.8
mpe,bench_rate128_edges_per_kcycle,379.3
mpe,bench_rate1_edges_per_kcycle,283.7
mpe,bench_rate64_edges_per_kcycle,396.9
mpe,bench_stream_end_ns,49074.1
mpe,bench_stream_start_ns,8025.1
mpe,cell_area_um2,8951.87
mpe,core_area_um2,222549
mpe,die_area_um2,224792
mpe,excepted_endpoints,364
mpe,exceptions,16
mpe,hold_slack_ns,-0.013765
mpe,max_delays_ns,10.938
mpe,period_ns,0.938
mpe,power_mw,411.863
mpe,setup_slack_ns,-0.037317
mpe,synth_cells,34626
mpe,timed_endpoints,53630
mpe,wire_length_um,1.95302e+06
mpe_tile,bench_cycles,54672
mpe_tile,bench_edges_per_kcycle,410.8
mpe_tile,bench_rate128_edges_per_kcycle,379.3
mpe_tile,bench_rate1_edges_per_kcycle,283.7
mpe_tile,bench_rate64_edges_per_kcycle,396.9
mpe_tile,bench_stream_end_ns,49074.1
mpe_tile,bench_stream_start_ns,8025.1
mpe_tile,cell_area_um2,8087.38
mpe_tile,core_area_um2,14020.4
mpe_tile,die_area_um2,14567.7
mpe_tile,excepted_endpoints,0
mpe_tile,exceptions,2
mpe_tile,hold_slack_ns,0.004745
mpe_tile,period_ns,0.938
mpe_tile,power_mw,26.4064
mpe_tile,setup_slack_ns,0.046898
mpe_tile,synth_cells,46217
mpe_tile,timed_endpoints,33444
mpe_tile,wire_length_um,295379
