# Top level routing on M2 to M7, clock trunks on M5 to M7

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_top.sdc]

read_db [file join $build_dir 6_cts.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

set reports [file join $build_dir reports]
file mkdir $reports
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}
unset_dont_use $kit_hold_cells

# The route is judged here. Without -allow_congestion the global router stops
# with an error when overflow is left on any layer, and so does this stage,
# before any detailed routing.
proc route_globally {label} {
  set report [file join $::reports route_congestion.rpt]
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    puts stderr "route: global route ($label) failed: $message"
    exit 1
  }
  puts "route: global route ($label) without overflow"
}

# Clock nets above the leaves
# set_routing_layers -clock leaves out every net that reaches a clock pin, the
# clock gates' included, so the nets that feed only gates and buffers were routed
# as leaves, on M3 and M4 for up to 7 um. Every clock net that reaches no
# register, macro or bank clock pin gets the clock layers by name instead.
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
                              && [[$iterm getMTerm] getName] eq "CLK")} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend upper_clock_nets [$net getName]
  }
}
puts "route: [llength $upper_clock_nets] clock nets above the leaves on $kit_clock_layers($level)"
run_hook net_layers $kit_clock_layers($level) $upper_clock_nets

# Global route and repair on its wires
route_globally first
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design

# Case analysis on scan_en comes back with the SDC, after the scan enable
# tree has been repaired to the slew limit.
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15

set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20
# Hold keeps 15 ps in hand, about what the SDQ inputs lose from these
# estimates to detailed routing and extraction.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect

route_globally second
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Antennas
repair_antennas -jumper_only
check_antennas -report_file [file join $reports route_antenna.rpt]

# Detailed route
detailed_route -output_drc [file join $reports route_drc.rpt]
set in [open [file join $reports route_drc.rpt]]
set violations [regexp -all -line {^violation type} [read $in]]
close $in
puts "route: $violations violations after detailed routing"
run_hook net_routing_report [file join $reports route_net_routing.rpt]

write_db [file join $build_dir 7_route.odb]
