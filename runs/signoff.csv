name,figure,value
tile,cell_area_um2,4542.78
tile,core_area_um2,5991.77
tile,die_area_um2,6169
tile,excepted_endpoints,14394
tile,exceptions,3
tile,hold_slack_ns,0.007216
tile,max_delays_ns,0.8333
tile,period_ns,0.8333
tile,power_mw,11.7943
tile,setup_slack_ns,0.003158
tile,synth_cells,20683
tile,timed_endpoints,36337
tile,wire_length_um,138357
