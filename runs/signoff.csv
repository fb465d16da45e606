name,figure,value
lsq_bank,cell_area_um2,3143.59
lsq_bank,core_area_um2,6220.12
lsq_bank,die_area_um2,6621.36
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.00745
lsq_bank,period_ns,1.176
lsq_bank,power_mw,14.9131
lsq_bank,setup_slack_ns,0.007946
lsq_bank,synth_cells,12486
lsq_bank,timed_endpoints,17247
lsq_bank,wire_length_um,173573
lsq_top,bench_check_stores_per_cycle,1
lsq_top,bench_cycles,3265
lsq_top,bench_loads_per_cycle,3
lsq_top,bench_store_addresses_per_cycle,2
lsq_top,bench_store_data_per_cycle,1
lsq_top,cell_area_um2,7750.6
lsq_top,core_area_um2,43784.3
lsq_top,die_area_um2,43784.3
lsq_top,excepted_endpoints,2016
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.012293
lsq_top,max_delays_ns,1.176
lsq_top,period_ns,1.176
lsq_top,power_mw,95.1796
lsq_top,setup_slack_ns,0.011948
lsq_top,synth_cells,28815
lsq_top,timed_endpoints,53115
lsq_top,wire_length_um,488941
