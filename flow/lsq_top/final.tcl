# Top level finishing: fill, extraction, final timing and hand-off files

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_top.sdc]

read_db [file join $build_dir 7_slew.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Fill
# Plain fillers only, because decap cells carry metal that can break spacing
# to the wires already routed.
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

# Routing checks
set drc_report [file join $reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $in]]
  close $in
}
set wiring_faults unchecked
run_hook wiring_check
puts "final: $violations router violations, $wiring_faults wiring faults"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db [file join $build_dir 8_final.odb]
write_def [file join $build_dir 8_final.def]
write_verilog [file join $build_dir 8_final.v]
write_verilog -include_pwr_gnd [file join $build_dir 8_final_pg.v]

# GDS
# The top is streamed with the cells' own layout and the bank left as an
# empty cell, which the bank's routed GDS then fills. The bank's file comes
# first and the top is read over it without replacing any cell that it
# already holds, so the cells that both use are not drawn twice. The register
# files have no layout and stay empty.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set bank_gds [file join $bank_dir 8_final.gds]
set top_gds [file join $build_dir 8_final_top.gds]
set gds [file join $build_dir 8_final.gds]
set gds_log [file join $build_dir logs gds_merge.log]
if {![file exists $bank_gds]} {
  puts stderr "final: no bank layout at $bank_gds"
  exit 1
}
if {[catch {exec $python [file join $repo flow common gds_merge.py] \
      --def [file join $build_dir 8_final.def] \
      --lyt $kit_layer_map \
      --lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs [file join $bank_dir abstract lsq_bank.lef] \
      --gds {*}$kit_cell_gds \
      --empty {^(fakeregfile_.*|lsq_bank)$} \
      --out $top_gds > $gds_log 2>@1} message]} {
  puts stderr "final: GDS stream failed, see $gds_log"
  exit 1
}
set bank_merge {
import sys
import klayout.db as db
bank_gds, top_gds, out = sys.argv[1:]
layout = db.Layout()
layout.read(bank_gds)
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(top_gds, options)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lsq_top"]:
    sys.exit("top cells after the merge: " + " ".join(tops))
layout.write(out)
print("bank layout merged into " + out)
}
if {[catch {exec $python -c $bank_merge $bank_gds $top_gds $gds >> $gds_log 2>@1} message]} {
  puts stderr "final: bank GDS merge failed, see $gds_log"
  exit 1
}
file delete $top_gds

# Extraction
# One rules file, so the same parasitics serve both corners, but each corner
# reads them for itself or FF hold comes out a few ps off.
extract_parasitics -ext_model_file $kit_extraction_rules
set spef [file join $build_dir 8_final.spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# Timing by mode
# Setup is judged at SS, hold at SS and FF. The clock latency and skew count
# the banks' own trees from their models, so they hold for the whole hierarchy.
set timing_report [file join $reports final_timing.txt]
set out [open $timing_report w]
puts $out "lsq_top after routing, extracted parasitics"
puts $out "router violations $violations, wiring faults $wiring_faults"
close $out

# report_worst_slack takes no corner, so each corner's slack comes from
# report_checks, one line a path group, and the totals cover both corners.
proc report_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set_layer_settings
  set report $::timing_report
  set checks {}
  if {$mode ne "shift"} {
    lappend checks setup max SS
  }
  lappend checks hold min SS hold min FF
  foreach {check delay corner} $checks {
    set out [open $report a]
    puts $out "\n== mode $mode, $check at $corner"
    close $out
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $report
  }
  set out [open $report a]
  puts $out "\n== mode $mode, totals"
  close $out
  if {$mode ne "shift"} {
    report_tns -max -digits 1 >> $report
  }
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
}

foreach mode {func_fresh shift func} {
  report_mode $mode
}

set out [open $timing_report a]
puts $out "\n==== clock tree at SS, mode func, banks' trees included"
close $out
report_clock_latency -include_internal_latency -scenes SS -digits 1 >> $timing_report
report_clock_skew -setup -include_internal_latency -scenes SS -digits 1 >> $timing_report
report_clock_skew -hold -include_internal_latency -scenes SS -digits 1 >> $timing_report

# Registers through the hierarchy
# As the project's clock tree check reads them: late rise arrivals at SS in
# func, a bank's registers from its pin over the min and max clock tree paths
# of its model, derated like any cell.
proc interpolate {points values x} {
  set count [llength $points]
  for {set i 1} {$i < $count - 1 && $x > [lindex $points $i]} {incr i} {}
  set x0 [lindex $points [expr {$i - 1}]]
  set x1 [lindex $points $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
set in [open [file join $bank_dir abstract lsq_bank_SS.lib]]
set bank_model [read $in]
close $in
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
  regexp $pattern $bank_model -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $bank_model -> index
  set tree_path($kind) [list [split $index ,] [split $values ,]]
}
set first inf
set last -inf
set lines {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "lsq_bank"} {
    set slew [get_property $pin slew_max_rise]
    set early [expr {$arrival + $late_cell * [interpolate {*}$tree_path(min) $slew]}]
    set late [expr {$arrival + $late_cell * [interpolate {*}$tree_path(max) $slew]}]
    lappend lines [format "%-12s pin %6.1f ps, registers %6.1f-%6.1f ps" [get_full_name $pin] $arrival $early $late]
  } else {
    set early $arrival
    set late $arrival
  }
  set first [expr {min($first, $early)}]
  set last [expr {max($last, $late)}]
}
set out [open $timing_report a]
puts $out "\n==== registers through the hierarchy, late arrivals at SS, mode func"
puts $out [join $lines \n]
puts $out [format "skew %.1f ps, insertion %.1f ps" [expr {$last - $first}] $last]
close $out
puts [format "final: registers through the hierarchy %.1f ps apart, latest %.1f ps" [expr {$last - $first}] $last]

set out [open $timing_report a]
puts $out "\n==== limits and area"
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_cell_usage >> $timing_report
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report

write_sdc [file join $build_dir 8_final.sdc]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_design_area

# Clock net layers
# Above the leaf buffers the clock nets must lie on M5 to M7. A clock net whose
# loads are all buffers or inverters of the tree is such a net, and its wire
# length is listed by layer.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set trunk 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells [[$term getInst] getName]]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set trunk 0
      break
    }
  }
  if {$trunk} { lappend trunk_nets [$net getName] }
}
puts "final: [llength $trunk_nets] clock nets above the leaf buffers"
report_wire_length -net $trunk_nets -detailed_route -verbose \
  -file [file join $reports final_clock_layers.txt]

# Picture
set picture_script [file join $reports final_picture.tcl]
set out [open $picture_script w]
puts $out "read_lef $kit_tech_lef"
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list [file join $bank_dir abstract lsq_bank.lef]]] {
  puts $out "read_lef [file normalize $lef]"
}
puts $out "read_def [file normalize [file join $build_dir 8_final.def]]"
puts $out "save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \\
  [file normalize [file join $reports final.png]]"
close $out
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $picture_script \
      > [file join $reports final_picture.log] 2>@1} message]} {
  puts "final: no picture ($message)"
}
