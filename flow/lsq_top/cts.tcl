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

# SDQ and register clock gates
# Each SDQ wrapper gate drives one register file clock pin of 25 fF. Behind an
# ICGx1 the tree builder needs three more stages to meet the clock slew limit,
# which made the register file pins the latest sinks and set the insertion
# delay of the whole tree. An ICGx5 needs one stage less, which takes about
# 20 ps and one level off the tree. The register gates get it for the same
# reason.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[string match u_sdq_*.u_*_gate.u_icg [$inst getName]] ||
      ($gated_net ne "NULL" && [llength [$gated_net getITerms]] > 2)} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Tree
# The clock pin stands above the north channel, so the trunk comes down the
# channel to the spine and branches along it to the top's registers and the
# SDQ clock gates. Behind the register gates a limit of 40 ps let the latest
# top registers reach 611 ps through the hierarchy, over the 595 ps insertion
# limit, so the skew is held to 20. A limit of 40 um between the tree's cells,
# as in the bank, lengthened the trunk by 60 ps (run F16); the ECO stage
# splits the few gated branches that end up too long.
# The banks' clock pins stay off the clock while the tree is built. Left on
# it, they were balanced by the views' clock tree paths, which put the top's
# registers 45 ps after the banks' in run R4. They go on it afterwards, each
# by a chain of its own from the root, sized from the routed bank's own
# clock pin to register delay (bank_clock.tcl).
source [file join [file dirname [info script]] bank_clock.tcl]
set banks [bank_clock_detach]
estimate_parasitics -placement
clock_tree_synthesis -max_skew 20
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
bank_clock_hang $banks [file join $::env(BANK_DIR) abstract lsq_bank_clock_SS.txt]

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
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

detailed_placement
check_placement

# Spare cells
# 54 clusters of 21 cells, 2% of release 1.2's 57,079 placed cells, at least
# 12 of them over the APB registers, commit and check, replay and allocation.
# Where the grid leaves cells of a channel or an edge out of reach, clusters
# come on top of the 54. They go in as in the bank, once the tree stands.
set spare_clusters 54
set spare_control_clusters 12
set spare_pitch 22.0
set spare_control {u_apb.* u_commit.* u_check.* u_replay.* u_alloc.*}
source [file join $repo flow common spares.tcl]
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
