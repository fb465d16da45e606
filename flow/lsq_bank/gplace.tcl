# Bank global placement, scan stitch and the checks that stop the flow

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 3_pdn.odb]

set block [ord::get_db_block]
set failures {}

proc check_failed {message} {
    puts stderr "gplace: FAIL $message"
    lappend ::failures $message
}

# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
# Constraints that match nothing
with_output_to_variable sdc_messages {
    read_sdc [file join $repo constraints lsq_bank.sdc]
}
puts $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-\d+\].*not found} $line]} {
        check_failed "constraint matches nothing: $line"
    }
}
set_layer_settings

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        check_failed "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_failed "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        check_failed "macro $name is off the manufacturing grid at $x $y"
    }
    # Pins on M4 tracks, or the router reaches them off grid
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$term getBBox]
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($center - $m4_origin) % $m4_step} {
            check_failed "macro $name has pin [[$term getMTerm] getName] off the M4 tracks"
            break
        }
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                check_failed "macros $name and [$other getName] overlap"
            }
        }
    }
}

# Global placement
# Timing-driven, with the clock still ideal. The target density leaves the
# rows beside the register file pins some room for their wires.
global_placement -timing_driven -routability_driven -density 0.62

# Scan chains
set scan_domains {{clk 4 0}}
set scan_chain_file [file join $build_dir scan_chains.txt]
source [file join $repo flow common scan_stitch.tcl]

# Supplies
global_connect
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            check_failed "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        check_failed "supply net $net_name: $message"
    }
}

# Unconstrained endpoints, once the chains are in
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock
}
puts $setup_messages
if {[regexp {Warning: There (is|are) \d+ unconstrained endpoint} $setup_messages] ||
    [regexp {unclocked} $setup_messages]} {
    check_failed "unconstrained endpoints or unclocked registers, listed above"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db [file join $build_dir 4_gplace.odb]
write_def [file join $build_dir 4_gplace.def]
write_verilog [file join $build_dir 4_gplace.v]

if {[llength $failures]} {
    puts stderr "gplace: [llength $failures] checks failed"
    exit 1
}
puts "gplace: macro, supply and constraint checks passed"
