# Bank routing on M2 to M6

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_bank.sdc]

read_db [file join $build_dir 6_cts.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings

set reports [file join $build_dir reports]
file mkdir $reports
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}
unset_dont_use $kit_hold_cells

# Clock nets above the leaves
# set_routing_layers -clock leaves out every net that reaches a clock pin, the
# clock gates' included, so the nets that feed the register file gates were
# routed as leaves, with up to 7 um on M4. Every clock net that reaches no
# register or macro clock pin gets the clock layers by name instead.
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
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
global_route -congestion_report_file [file join $reports route_congestion.rpt]
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design

# The scan enable tree was repaired above with its case analysis lifted,
# as at the clock tree stage.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_layer_settings
estimate_parasitics -global_routing
# Setup keeps 40 ps in hand, as at the clock tree stage.
repair_timing -setup -setup_margin 40
# Hold keeps 15 ps in hand on these estimates, about what the register file
# inputs lose to detailed routing and extraction.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# The log keeps this route's usage and overflow by layer
global_route -verbose -congestion_report_file [file join $reports route_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
detailed_route -output_drc [file join $reports route_drc.rpt]
run_hook net_routing_report [file join $reports route_net_routing.rpt]

write_db [file join $build_dir 7_route.odb]
