name,figure,value
cluster,bench_idle_end_ns,2778.9
cluster,bench_idle_start_ns,777.3
cluster,bench_macs_per_cycle,32
cluster,bench_stream_beats_per_cycle,1
cluster,bench_workload_end_ns,4475.7
cluster,bench_workload_start_ns,1863.3
cluster,cell_area_um2,8605.52
cluster,core_area_um2,117376
cluster,die_area_um2,120474
cluster,excepted_endpoints,25730
cluster,exceptions,15
cluster,hold_slack_ns,0.006243
cluster,max_delays_ns,0.8333
cluster,period_ns,0.8333
cluster,power_mw,267.938
cluster,setup_slack_ns,0.041857
cluster,synth_cells,32157
cluster,timed_endpoints,68194
cluster,wire_length_um,493951
tile,cell_area_um2,5834.33
tile,core_area_um2,7591.08
tile,die_area_um2,7790.36
tile,excepted_endpoints,17594
tile,exceptions,3
tile,hold_slack_ns,0.007882
tile,max_delays_ns,0.8333
tile,period_ns,0.8333
tile,power_mw,13.1282
tile,setup_slack_ns,0.027664
tile,synth_cells,27161
tile,timed_endpoints,44307
tile,wire_length_um,189036
