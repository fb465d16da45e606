name,figure,value
lsq_bank,cell_area_um2,3148.52
lsq_bank,core_area_um2,5807.42
lsq_bank,die_area_um2,6194.55
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.015263
lsq_bank,period_ns,1.176
lsq_bank,power_mw,15.2272
lsq_bank,setup_slack_ns,0.064616
lsq_bank,synth_cells,13222
lsq_bank,timed_endpoints,18015
lsq_bank,wire_length_um,135824
lsq_top,bench_check_stores_per_cycle,1
lsq_top,bench_cycles,3265
lsq_top,bench_loads_per_cycle,3
lsq_top,bench_store_addresses_per_cycle,2
lsq_top,bench_store_data_per_cycle,1
lsq_top,cell_area_um2,7889.24
lsq_top,core_area_um2,40862.5
lsq_top,die_area_um2,40862.5
lsq_top,excepted_endpoints,2016
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.008398
lsq_top,max_delays_ns,1.176
lsq_top,period_ns,1.176
lsq_top,power_mw,96.603
lsq_top,setup_slack_ns,0.024132
lsq_top,synth_cells,28880
lsq_top,timed_endpoints,53130
lsq_top,wire_length_um,494323
