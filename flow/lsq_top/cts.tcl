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

# SDQ clock gates
# Each wrapper gate drives one register file clock pin of 25 fF. Behind an
# ICGx1 the tree builder needs three more stages to meet the clock slew limit,
# which made the register file pins the latest sinks and set the insertion
# delay of the whole tree. An ICGx5 needs one stage less, which takes about
# 20 ps and one level off the tree.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" &&
      [string match u_sdq_*.u_*_gate.u_icg [$inst getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Tree
# The clock pin stands above the north channel, so the trunk comes down the
# channel to the spine and branches along it to the top's registers, the SDQ
# clock gates and the banks' clock pins. The banks' models carry their own
# insertion delay, which the tree balances against.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40
set_propagated_clock [all_clocks]

# Bank clock pins
# The tree builder balances a bank at its latest register, but the bank's own
# registers spread behind its pin over the min and max clock tree paths of its
# model (about 122 to 164 ps at SS), so its earliest registers run ahead of the
# top's. How far ahead depends on where the tree leaves each bank pin, which
# moved by 12 ps between two placements. Each bank pin therefore gets the delay
# that fits all register arrivals into the narrowest window: no buffer or one
# of a few sizes, chosen from the arrivals measured with each. The window is
# read as the project's clock tree check reads it, late arrivals at SS in func,
# with the bank's paths taking the late cell derate. It is only as good as the
# model's paths, so the flat check has the last word. The chosen buffers are
# kept from repair, which would otherwise take them out again.
proc interpolate {points values x} {
  set count [llength $points]
  for {set i 1} {$i < $count - 1 && $x > [lindex $points $i]} {incr i} {}
  set x0 [lindex $points [expr {$i - 1}]]
  set x1 [lindex $points $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Min and max clock tree paths of the bank's SS model, by pin slew
set in [open [file join $bank_dir abstract lsq_bank_SS.lib]]
set bank_model [read $in]
close $in
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
  if {![regexp $pattern $bank_model -> template values]} {
    error "cts: no ${kind}_clock_tree_path in the bank's SS model"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $bank_model -> index
  set tree_path($kind) [list [split $index ,] [split $values ,]]
}
proc bank_tree_path {kind slew} {
  interpolate {*}$::tree_path($kind) $slew
}

set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings
set late_derate $::late_cell
set banks [lsort [lmap bank [get_cells -filter "ref_name == lsq_bank" *] { get_name $bank }]]
set delay_cells {none BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc record_bank_arrivals {cell} {
  estimate_parasitics -placement
  foreach name $::banks {
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set ::bank_window($name,$cell) [list \
      [expr {$arrival + $::late_derate * [bank_tree_path min $slew]}] \
      [expr {$arrival + $::late_derate * [bank_tree_path max $slew]}] $slew]
  }
}

record_bank_arrivals none
foreach name $banks {
  insert_buffer -buffer_cell [lindex $delay_cells 1] -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock
}
foreach cell [lrange $delay_cells 1 end] {
  foreach name $banks {
    replace_cell [get_name [get_cells ${name}_clock_delay*]] $cell
  }
  record_bank_arrivals $cell
}

set top_first inf
set top_last -inf
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "lsq_bank"} continue
  set arrival [get_property $pin arrival_max_rise]
  set top_first [expr {min($top_first, $arrival)}]
  set top_last [expr {max($top_last, $arrival)}]
}

# Every combination, at most 7^4, is tried. A delay that breaks the clock
# slew limit at the bank pin is left out.
proc best_delays {index first last} {
  if {$index == [llength $::banks]} {
    return [list [expr {$last - $first}] $last {}]
  }
  set name [lindex $::banks $index]
  set best {inf inf {}}
  foreach cell $::delay_cells {
    lassign $::bank_window($name,$cell) early late slew
    if {$slew > $::kit_max_slew_clock} continue
    lassign [best_delays [expr {$index + 1}] [expr {min($first, $early)}] [expr {max($last, $late)}]] \
      spread insertion cells
    if {$spread < [lindex $best 0] - 0.1 ||
        ($spread < [lindex $best 0] + 0.1 && $insertion < [lindex $best 1])} {
      set best [list $spread $insertion [linsert $cells 0 $cell]]
    }
  }
  return $best
}
lassign [best_delays 0 $top_first $top_last] spread insertion choice
puts [format "cts: top registers %.1f-%.1f ps late at SS" $top_first $top_last]
foreach name $banks cell $choice {
  lassign $::bank_window($name,$cell) early late
  lassign $::bank_window($name,none) early_bare late_bare
  puts [format "cts: %s registers %.1f-%.1f ps bare, %s in front gives %.1f-%.1f ps" \
    $name $early_bare $late_bare $cell $early $late]
  set buffer [get_name [get_cells ${name}_clock_delay*]]
  if {$cell eq "none"} {
    remove_buffers $buffer
  } else {
    replace_cell $buffer $cell
    set_dont_touch [get_cells $buffer]
  }
}
puts [format "cts: registers through the hierarchy %.1f ps apart, latest %.1f ps" $spread $insertion]
detailed_placement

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
