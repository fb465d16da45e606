# Top level repair and detailed placement

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 4_gplace.odb]
read_sdc [file join $repo constraints lsq_top.sdc]
set_layer_settings

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Port buffers
# Every port that switches gets a buffer of its own, so the parent sees one
# known pin and the logic one known driver. They go in ahead of repair, which
# then sizes them and rebuffers behind them for the port budgets. The clocks
# and scan_en (held by case analysis) keep their trees. The nets between port
# and buffer are kept from later repair, which would otherwise hang loads
# back on a port net when it rebuffers.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk apb_pclk scan_en}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Port buffers at their pins
# The buffers came in beside their loads, up to 90 um from the pin, and the
# kept port net then passed the slew limit with no repair allowed on it
# (run F14). Each goes to the core's edge in front of its pin, and the
# legalizer finds it a site there.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_pclk scan_en}} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
    continue
  }
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
  $port_buffer setLocation $x $y
}
detailed_placement

# Repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement
estimate_parasitics -placement
# Setup is repaired to 20 ps here and at every later stage, not to zero:
# repaired to zero, the top kept +9.8 ps through the bank views and +6.30 ps
# flat (run W1) against release 1.0's +14.0 and +16.10 ps. With 20 ps in hand
# the first ECO round read +16.7 and +16.66 ps, for 500 more cells (run X4).
repair_timing -setup -setup_margin 20

# Timing repair can leave a few nets just over the 70 ps limit, so the limits are
# repaired once more before the cells are legalized.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Timing at the slow corner
set slow SS
estimate_parasitics -placement
set report [open [file join $reports place_timing.txt] w]
puts $report "lsq_top after placement, corner $slow, placement parasitics"
puts $report ""
foreach {label command} [list \
  "worst slack" [list report_worst_slack -max -digits 1] \
  "total negative slack" [list report_tns -max -digits 1] \
  "design area" [list report_design_area] \
  "limits" [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $slow] \
  "paths" [list report_checks -path_delay max -scenes $slow -group_path_count 30 -endpoint_path_count 1 \
             -sort_by_slack -fields {slew capacitance fanout} -digits 1]] {
  with_output_to_variable text { {*}$command }
  puts $report "== $label"
  puts $report $text
}
close $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
run_hook failing_paths $slow [file join $reports place_failing.tsv]

# Congestion
run_hook congestion_report [file join $reports place_congestion.rpt]

write_db [file join $build_dir 5_place.odb]
write_def [file join $build_dir 5_place.def]
write_verilog [file join $build_dir 5_place.v]

# Picture
# The router draws nothing, so OpenROAD draws the DEF, without the supply nets.
set views [file join $reports views]
file mkdir $views
write_lef [file join $views cells.lef]
set die [$block getDieArea]
set area [lmap side {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $side] }]
set draw [open [file join $views draw.tcl] w]
puts $draw "foreach lef \[lsort \[glob [file normalize $views]/cells*.lef\]\] { read_lef \$lef }"
puts $draw "read_def [file normalize [file join $build_dir 5_place.def]]"
foreach control {Nets/Power Nets/Ground Tracks/* Misc/Instances/*} {
  puts $draw "gui::set_display_controls [list $control] visible false"
}
puts $draw "gui::set_display_controls Misc/Instances/Pins visible true"
puts $draw "save_image -area [list $area] -width 2400 [file normalize [file join $reports place.png]]"
puts $draw "exit"
close $draw
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -gui [file join $views draw.tcl] \
        > [file join $views draw.log] 2>@1}]} {
  puts stderr "place: no picture, see [file join $views draw.log]"
}
