# Bank finishing: fill, extraction, reports and hand-off files

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_bank.sdc]

read_db [file join $build_dir 7_eco.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Fill
# Plain fillers only: decap cells carry metal that can break spacing to the
# wires already routed.
set fillers [lsearch -all -inline -glob $kit_fill_cells FILLER*]
filler_placement $fillers
global_connect
check_placement

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts stderr "final: supply net $net_name is not connected: $message"
        exit 1
    }
}

write_db [file join $build_dir 8_final.odb]
write_def [file join $build_dir 8_final.def]
write_verilog [file join $build_dir 8_final.v]
write_verilog -include_pwr_gnd [file join $build_dir 8_final_pg.v]

# GDS
# Streamed from the DEF with the cells' own layout and the platform's layer
# map. The register files have no layout and stay empty cells.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}
set gds_log [file join $build_dir logs gds_merge.log]
if {[catch {exec $python [file join $repo flow common gds_merge.py] \
        --def [file join $build_dir 8_final.def] \
        --lyt $kit_layer_map \
        --lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs \
        --gds {*}$kit_cell_gds \
        --empty {^fakeregfile_} \
        --out [file join $build_dir 8_final.gds] > $gds_log 2>@1} message]} {
    puts stderr "final: GDS stream failed, see $gds_log"
    exit 1
}

# Extraction and timing
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef [file join $build_dir 8_final.spef]
read_spef [file join $build_dir 8_final.spef]

set timing_report [file join $reports final_timing.txt]
set out [open $timing_report w]
puts $out "Bank after routing, extracted, mode func"
close $out
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_cell_usage >> $timing_report
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report

set ::env(SIGNOFF_MODE) shift
read_sdc $sdc
set_propagated_clock [all_clocks]
set out [open $timing_report a]
puts $out "\nMode shift"
close $out
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report

set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc [file join $build_dir 8_final.sdc]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Picture
set picture_script [file join $reports final_picture.tcl]
set out [open $picture_script w]
puts $out "read_lef $kit_tech_lef"
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    puts $out "read_lef $lef"
}
puts $out "read_def [file join $build_dir 8_final.def]"
puts $out "save_image -resolution 0.06 -display_option {Nets/Power false} -display_option {Nets/Ground false} \\
    [file join $reports final.png]"
close $out
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -exit $picture_script \
        > [file join $reports final_picture.log] 2>@1} message]} {
    puts "final: no picture ($message)"
}
