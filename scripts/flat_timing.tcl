# Flat timing of the top with its partitions' own netlists and parasitics, one
# mode and corner a session. Settings come from the environment (see
# check_flat_timing.py).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set report [setting FLAT_REPORT]

# Libraries of the corner
# The partitions' own timing views are left out, so their cells are timed
# from the netlist.
source [setting FLAT_KIT]
foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}

# Netlists
read_verilog [setting FLAT_BLOCK_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design [setting FLAT_TOP]

set blocks [get_cells -filter "ref_name == [setting FLAT_BLOCK]" *]
if {[llength $blocks] == 0} {
    puts "FLAT ERROR no instance of [setting FLAT_BLOCK] at the top"
    exit 1
}
puts "FLAT BLOCKS [llength $blocks]"

# Parasitics
read_spef [setting FLAT_TOP_SPEF]
foreach block $blocks {
    read_spef -path [get_full_name $block] [setting FLAT_BLOCK_SPEF]
}
report_parasitic_annotation

# Drivers without parasitics
# Each is listed with the leaf pins and output ports that it drives across the
# hierarchy. A driver with none has no wire, so no extraction writes a net for
# it. One with loads is a net that the parasitics miss or name differently.
proc flat_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return unknown
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set kind full
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set kind partial
    } elseif {$kind eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
        puts "FLAT UNANNOTATED $driver [flat_loads $driver]"
    } elseif {$kind eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        puts "FLAT PARTIAL DRIVER $driver"
    } elseif {$kind eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
        puts "FLAT PARTIAL LOAD $driver $load"
    }
}

# Constraints of the mode
# Port budgets follow the built tree, as in sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]

if {$report eq "slack"} {
    report_worst_slack -max -digits 2
    report_tns -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -min -digits 2
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_checks -path_delay max -digits 2
    report_checks -path_delay min -digits 2
} elseif {$report eq "clock"} {
    # Clock arrival at every edge-triggered register of the core clock
    set clock [setting FLAT_CLOCK]
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    puts "FLAT CLOCK PINS [llength $pins]"
    foreach pin $pins {
        puts "FLAT ARRIVAL [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
} else {
    puts "FLAT ERROR unknown report $report"
    exit 1
}
puts "FLAT DONE"
