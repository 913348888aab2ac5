name,figure,value
cluster,bench_full_load_end_cycle,5472
cluster,bench_full_load_end_ns,4559.8
cluster,bench_full_load_start_cycle,2460
cluster,bench_full_load_start_ns,2049.9
cluster,bench_idle_end_ns,2823.9
cluster,bench_idle_start_ns,822.3
cluster,bench_macs_per_cycle,40
cluster,bench_stream_beats_per_cycle,1
cluster,bench_unit_macs_per_cycle,40
cluster,bench_workload_end_ns,4502.3
cluster,bench_workload_start_ns,1889.9
cluster,cell_area_um2,8882.56
cluster,core_area_um2,138371
cluster,die_area_um2,141733
cluster,excepted_endpoints,26100
cluster,exceptions,15
cluster,hold_slack_ns,0.006979
cluster,max_delays_ns,0.8333
cluster,period_ns,0.8333
cluster,power_mw,278.939
cluster,setup_slack_ns,0.020536
cluster,synth_cells,32652
cluster,timed_endpoints,69059
cluster,wire_length_um,519647
cluster-eco,bench_full_load_end_cycle,5472
cluster-eco,bench_full_load_end_ns,4559.8
cluster-eco,bench_full_load_start_cycle,2460
cluster-eco,bench_full_load_start_ns,2049.9
cluster-eco,bench_idle_end_ns,2823.9
cluster-eco,bench_idle_start_ns,822.3
cluster-eco,bench_macs_per_cycle,40
cluster-eco,bench_stream_beats_per_cycle,1
cluster-eco,bench_unit_macs_per_cycle,40
cluster-eco,bench_workload_end_ns,4502.3
cluster-eco,bench_workload_start_ns,1889.9
cluster-eco,cell_area_um2,8963.45
cluster-eco,core_area_um2,138371
cluster-eco,die_area_um2,141733
cluster-eco,excepted_endpoints,26492
cluster-eco,exceptions,15
cluster-eco,hold_slack_ns,0.00661
cluster-eco,max_delays_ns,0.8333
cluster-eco,period_ns,0.8333
cluster-eco,power_mw,279.116
cluster-eco,setup_slack_ns,0.021305
cluster-eco,synth_cells,32997
cluster-eco,timed_endpoints,69549
cluster-eco,wire_length_um,525638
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
