# Earliest arrival at each bank input in flat timing, against the bank's own
# reference register. One mode and corner a session; settings come from the
# environment (see bank_input_budget.py).
#
# The bank's SDC counts its port budgets from the register nearest the mean
# clock arrival at its registers, and an input's minimum delay from that
# register's early clock arrival. Here each bank's reference is found the same
# way over its own registers in the flat design, and each input's earliest
# arrival is read at the top's cell that drives it.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner [setting BUDGET_CORNER]
source [setting BUDGET_KIT]
foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_verilog [setting BUDGET_BLOCK_NETLIST]
read_verilog [setting BUDGET_TOP_NETLIST]
link_design lsq_top
set banks [get_cells -filter "ref_name == lsq_bank" *]
if {[llength $banks] != 4} {
    puts "FLAT ERROR [llength $banks] banks"
    exit 1
}
read_spef [setting BUDGET_TOP_SPEF]
foreach bank $banks {
    read_spef -path [get_full_name $bank] [setting BUDGET_BLOCK_SPEF]
}
set ::env(SIGNOFF_MODE) [setting BUDGET_MODE]
set ::clock_tree_built 1
read_sdc [setting BUDGET_SDC]
set_propagated_clock [all_clocks]

set ports [split [setting BUDGET_PORTS] ,]

foreach bank $banks {
    set name [get_full_name $bank]
    # Reference: the register nearest the mean of (early + late) / 2
    set entries {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set full [get_full_name $pin]
        if {![string match $name/* $full] || [get_property [$pin instance] is_macro]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend entries [list $full $early $late [expr {($early + $late) / 2.0}]]
    }
    if {![llength $entries]} {
        puts "FLAT ERROR no registers in $name"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / [llength $entries]}]
    set best [lindex [lsort -real -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 3] - $mean)}] {*}$entry}]] 0]
    lassign $best gap ref_pin ref_early ref_late
    puts [format "BUDGET REFERENCE %s %s %.3f %.3f %.3f" $name $ref_pin $ref_early $ref_late $mean]

    foreach port $ports {
        foreach hier [get_pins $name/$port] {
            set driver ""
            set iterator [$hier connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
                    set driver $other
                }
            }
            $iterator finish
            if {$driver eq ""} {
                puts "FLAT ERROR no driver for [get_full_name $hier]"
                exit 1
            }
            set rise [get_property $driver arrival_min_rise]
            set fall [get_property $driver arrival_min_fall]
            set earliest [expr {min($rise, $fall)}]
            puts [format "BUDGET ARRIVAL %s %s %.3f" [get_full_name $hier] [get_full_name $driver] $earliest]
        }
    }
}
puts "BUDGET DONE"
puts "FLAT DONE"
