name,figure,value
lsq_bank,cell_area_um2,3209.86
lsq_bank,core_area_um2,5630.1
lsq_bank,die_area_um2,6011.98
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.015448
lsq_bank,period_ns,1.176
lsq_bank,power_mw,15.2382
lsq_bank,setup_slack_ns,0.049898
lsq_bank,synth_cells,12744
lsq_bank,timed_endpoints,17559
lsq_bank,wire_length_um,160015
lsq_top,bench_check_stores_per_cycle,1
lsq_top,bench_cycles,3265
lsq_top,bench_loads_per_cycle,3
lsq_top,bench_store_addresses_per_cycle,2
lsq_top,bench_store_data_per_cycle,1
lsq_top,cell_area_um2,7861.08
lsq_top,core_area_um2,39972.1
lsq_top,die_area_um2,39972.1
lsq_top,excepted_endpoints,2016
lsq_top,exceptions,8
lsq_top,hold_slack_ns,0.007828
lsq_top,max_delays_ns,1.176
lsq_top,period_ns,1.176
lsq_top,power_mw,96.4572
lsq_top,setup_slack_ns,0.026931
lsq_top,synth_cells,28901
lsq_top,timed_endpoints,53136
lsq_top,wire_length_um,479662
