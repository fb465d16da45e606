name,figure,value
lsq_bank,bench_check_stores_per_cycle,1
lsq_bank,bench_cycles,3265
lsq_bank,bench_loads_per_cycle,3
lsq_bank,bench_store_addresses_per_cycle,2
lsq_bank,bench_store_data_per_cycle,1
lsq_bank,cell_area_um2,3324.31
lsq_bank,core_area_um2,6220.12
lsq_bank,die_area_um2,6621.36
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.014602
lsq_bank,period_ns,1.176
lsq_bank,power_mw,18.3634
lsq_bank,setup_slack_ns,0.028929
lsq_bank,synth_cells,16485
lsq_bank,timed_endpoints,17127
lsq_bank,wire_length_um,151205
