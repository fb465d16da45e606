name,figure,value
lsq_bank,cell_area_um2,3312.91
lsq_bank,core_area_um2,6220.12
lsq_bank,die_area_um2,6621.36
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.013723
lsq_bank,period_ns,1.176
lsq_bank,power_mw,18.3818
lsq_bank,setup_slack_ns,0.034859
lsq_bank,synth_cells,16485
lsq_bank,timed_endpoints,17127
lsq_bank,wire_length_um,150898
lsq_top,bench_check_stores_per_cycle,1
lsq_top,bench_cycles,3265
lsq_top,bench_loads_per_cycle,3
lsq_top,bench_store_addresses_per_cycle,2
lsq_top,bench_store_data_per_cycle,1
lsq_top,cell_area_um2,8343.99
lsq_top,core_area_um2,43784.3
lsq_top,die_area_um2,43784.3
lsq_top,excepted_endpoints,1968
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.004371
lsq_top,max_delays_ns,1.176
lsq_top,period_ns,1.176
lsq_top,power_mw,114.673
lsq_top,setup_slack_ns,0.014019
lsq_top,synth_cells,36125
lsq_top,timed_endpoints,52542
lsq_top,wire_length_um,487105
