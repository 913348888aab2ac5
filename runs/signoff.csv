name,figure,value
cluster,bench_full_load_end_cycle,5502
cluster,bench_full_load_end_ns,4584.8
cluster,bench_full_load_start_cycle,2490
cluster,bench_full_load_start_ns,2074.9
cluster,bench_idle_end_ns,2848.9
cluster,bench_idle_start_ns,847.3
cluster,bench_macs_per_cycle,40
cluster,bench_stream_beats_per_cycle,1
cluster,bench_unit_macs_per_cycle,40
cluster,bench_workload_end_ns,4527.3
cluster,bench_workload_start_ns,1914.9
cluster,cell_area_um2,8799.82
cluster,core_area_um2,138371
cluster,die_area_um2,141733
cluster,excepted_endpoints,26492
cluster,exceptions,15
cluster,hold_slack_ns,0.008171
cluster,max_delays_ns,0.8333
cluster,period_ns,0.8333
cluster,power_mw,283.454
cluster,setup_slack_ns,0.119703
cluster,synth_cells,33111
cluster,timed_endpoints,69549
cluster,wire_length_um,528797
cluster_1333,bench_full_load_end_cycle,5555
cluster_1333,bench_full_load_end_ns,4166.2
cluster_1333,bench_full_load_start_cycle,2543
cluster_1333,bench_full_load_start_ns,1907.2
cluster_1333,bench_idle_end_ns,2640.8
cluster_1333,bench_idle_start_ns,840.8
cluster_1333,bench_macs_per_cycle,40
cluster_1333,bench_stream_beats_per_cycle,1
cluster_1333,bench_unit_macs_per_cycle,40
cluster_1333,bench_workload_end_ns,4107.8
cluster_1333,bench_workload_start_ns,1756.5
cluster_1333,cell_area_um2,8799.82
cluster_1333,core_area_um2,138371
cluster_1333,die_area_um2,141733
cluster_1333,excepted_endpoints,26492
cluster_1333,exceptions,15
cluster_1333,hold_slack_ns,0.008171
cluster_1333,max_delays_ns,0.75
cluster_1333,period_ns,0.75
cluster_1333,power_mw,304.46
cluster_1333,setup_slack_ns,0.036403
cluster_1333,synth_cells,33111
cluster_1333,timed_endpoints,69549
cluster_1333,wire_length_um,528797
tile,cell_area_um2,5610.53
tile,core_area_um2,7591.08
tile,die_area_um2,7790.36
tile,excepted_endpoints,17594
tile,exceptions,3
tile,hold_slack_ns,0.007777
tile,max_delays_ns,0.613
tile,period_ns,0.8333
tile,power_mw,13.4384
tile,setup_slack_ns,0.046944
tile,synth_cells,27279
tile,timed_endpoints,44307
tile,wire_length_um,198462
tile_1333,cell_area_um2,5610.53
tile_1333,core_area_um2,7591.08
tile_1333,die_area_um2,7790.36
tile_1333,excepted_endpoints,17594
tile_1333,exceptions,3
tile_1333,hold_slack_ns,0.007777
tile_1333,max_delays_ns,0.53
tile_1333,period_ns,0.75
tile_1333,power_mw,14.9344
tile_1333,setup_slack_ns,0.041984
tile_1333,synth_cells,27279
tile_1333,timed_endpoints,44307
tile_1333,wire_length_um,198462
