# Bank placement: design repair, legalization and setup repair at SS

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 4_gplace.odb]
# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
read_sdc [file join $repo constraints lsq_bank.sdc]
set_layer_settings

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Scan flops may change drive like any other flop. Synthesis barred SDF* only
# so that it would map to DFFHQN.
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}

# Slew, load and fanout
# scan_en is held by case analysis in the functional modes, and repair leaves
# such nets alone unless told, so its buffer tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
estimate_parasitics -placement

# Setup at SS, with OCV, aging and the register file derate of the SDC
repair_timing -setup
detailed_placement
check_placement -verbose

# Supplies, with every cell on its row now
global_connect
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts stderr "place: supply net $net_name is not connected: $message"
        exit 1
    }
}

# Reports
estimate_parasitics -placement
set timing_report [file join $reports place_timing.txt]
set out [open $timing_report w]
puts $out "Bank placement, SS corner, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]"
close $out
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_design_area >> $timing_report
report_cell_usage >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# Threshold voltage mix, held to 28% SLVT
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
set mix [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
puts $mix
set out [open $timing_report a]
puts $out $mix
close $out

# Routability of a copy; nothing is kept
run_hook congestion_report [file join $reports place_congestion.rpt]

write_db [file join $build_dir 5_place.odb]
write_def [file join $build_dir 5_place.def]
write_verilog [file join $build_dir 5_place.v]

# Picture
# OpenROAD draws it from the DEF, in a session of its own.
set picture_script [file join $reports place_picture.tcl]
set out [open $picture_script w]
puts $out "read_lef $kit_tech_lef"
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    puts $out "read_lef $lef"
}
puts $out "read_def [file join $build_dir 5_place.def]"
puts $out "save_image -resolution 0.06 -display_option {Nets/Power false} -display_option {Nets/Ground false} \\
    -display_option {Misc/Instances/Pins false} [file join $reports place.png]"
close $out
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -exit $picture_script \
        > [file join $reports place_picture.log] 2>@1} message]} {
    puts "place: no picture ($message)"
}
