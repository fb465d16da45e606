# Bank clock tree and hold repair

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_bank.sdc]

read_db [file join $build_dir 5_place.odb]
# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
read_sdc $sdc
set_layer_settings

set reports [file join $build_dir reports]
file mkdir $reports
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}

# Port buffers
# Every port that switches gets a buffer of its own, so the top sees one
# known input pin and the bank's logic one known driver. The clock and
# scan_en (held by case analysis) are left as they are. The nets between
# port and buffer are kept from later repair, which would otherwise move
# loads back onto a port net when it rebuffers.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk scan_en}} {
        [$bterm getNet] setDoNotTouch 1
    }
}
detailed_placement

# Clock gates
# Behind an ICGx1 the tree builder needs three more stages to meet the clock
# slew limit, and every flop was then clocked about 100 ps later than in the
# ungated tree. An ICGx5 needs one stage less. The register file gates get it
# too, or their clock pins come last and set the insertion delay. The spare
# gates stay as they are.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![$inst isDoNotTouch]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Tree
# The skew limit leaves most of the 100 ps through the hierarchy to the top's
# trunk. Slew is held to 40 ps at SS by the SDC's clock path limit. The trunk
# gets no double-spacing rule: beside the blocked reserved M6 tracks the
# router cannot keep it on M6 and drops it to M4 (up to 40 um a net), while
# the trunk must stay on M5 and M6. With the entries behind gates the builder
# used nearly all of a 30 ps limit, which made the port registers early
# against the mean arrival that the port budgets count from, so it is held
# to 10. Each gate copy clocks one region of the bank, so the gated branches
# stay within about 60 um and the builder's own buffer spacing holds the slew.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 10 -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

# Scan enable slew
# Case analysis holds scan_en in every mode, and the repair passes no
# constant net, but sign-off holds the scan_en tree to the 70 ps limit too.
# It is repaired here with the case analysis lifted, which the next read of
# the SDC puts back.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design

# Hold
# Shift mode times the chains (scan_en at 1), which the functional modes leave
# untimed, so it gets a hold pass of its own. It comes first because its 10 ns
# period would let hold repair take setup slack that func needs. Every corner
# is loaded, so func hold is then repaired at SS and FF with the aged capture
# clock, after setup.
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
# Setup is repaired to 40 ps, not to zero. Repaired to zero, the bank kept
# only what the repair happened to leave (+14.2 ps at sign-off in run H11,
# against +34.9 ps in release 1.0); 40 ps in hand gave +44.5 ps after the
# ECO for 244 more cells (run X4).
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10

detailed_placement
check_placement

# Spare cells
# 21 clusters of 21 cells, 2% of release 1.2's 21,946 placed cells. They go
# in once the tree stands, into the free sites near each cluster's place with
# every other cell held, so that placement and tree stay as they were. Put in
# after global placement, the clusters moved the tree's root and its routed
# trunk passed the clock slew limit (runs W3 and W3b). A grid pitch of 22 um
# leaves every cell within 15.6 um of a grid point.
set spare_clusters 21
set spare_control_clusters 6
set spare_pitch 22.0
set spare_control {*valid* *retry* *bypass* c2_* ck_rsp_* st_room* rsp_*_out* slot_* *lane*}
source [file join $repo flow common spares.tcl]
check_placement
estimate_parasitics -placement

# Reports
set timing_report [file join $reports cts_timing.txt]
set out [open $timing_report w]
puts $out "Bank clock tree, mode func"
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db [file join $build_dir 6_cts.odb]
write_sdc [file join $build_dir 6_cts.sdc]
