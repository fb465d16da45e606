# Top level clock tree and hold repair

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_top.sdc]

read_db [file join $build_dir 5_place.odb]
read_sdc $sdc
set_layer_settings

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}

# Tree
# The clock pin stands above the north channel, so the trunk comes down the
# channel to the spine and branches along it to the top's registers, the SDQ
# clock gates and the banks' clock pins. The banks' models carry their own
# insertion delay, which the tree balances against. With the banks' own 30 ps,
# a 40 ps limit here keeps the skew through the hierarchy near 100 ps once the
# derates are counted (60 ps gave 115 ps).
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

estimate_parasitics -placement
repair_design

# Hold
# Shift mode times the chains (scan_en at 1), which the functional modes leave
# untimed, and comes first: its 10 ns period would otherwise let hold repair
# spend setup slack that func needs. Func hold is then repaired at SS and FF
# after setup. The SDQ inputs ask 50 ps of hold, so their pin columns take most
# of the hold cells.
unset_dont_use $kit_hold_cells
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 10

set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10

detailed_placement
check_placement
estimate_parasitics -placement

# Reports
set timing_report [file join $reports cts_timing.txt]
set out [open $timing_report w]
puts $out "lsq_top clock tree, mode func, placement parasitics"
close $out
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
report_design_area >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db [file join $build_dir 6_cts.odb]
write_sdc [file join $build_dir 6_cts.sdc]
