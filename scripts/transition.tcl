# Worst slews of one level at one corner, on clock and on data pins. Settings
# come from the environment (see report_transition.py).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner [setting SLEW_CORNER]
set count [setting SLEW_COUNT]

source [setting SLEW_KIT]
foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(SLEW_BLOCK_VIEW)] && $::env(SLEW_BLOCK_VIEW) ne ""} {
    read_liberty $::env(SLEW_BLOCK_VIEW)
}
read_verilog [setting SLEW_NETLIST]
link_design [setting SLEW_TOP]
read_spef [setting SLEW_SPEF]
report_parasitic_annotation

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting SLEW_SDC]
set_propagated_clock [all_clocks]

# scan_en is held constant in every mode, which would leave its buffer tree
# untimed, so it is released here.
unset_case_analysis [get_ports scan_en]

# Late slews, largest first. Clock pins are picked out of the list from the
# top down until enough are found, since most pins carry data.
set slews {}
foreach pin [get_pins -hierarchical *] {
    if {![catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
        lappend slews [list $slew [get_full_name $pin] $pin]
    }
}
foreach port [get_ports *] {
    if {![catch {expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}} slew]} {
        lappend slews [list $slew [get_full_name $port] [sta::get_port_pin $port]]
    }
}
puts "SLEW PINS [llength $slews]"
if {[llength $slews] == 0} {
    puts "FLAT ERROR no pin has a slew"
    exit 1
}

set data 0
set clock 0
set data_over 0
set clock_over 0
foreach entry [lsort -real -decreasing -index 0 $slews] {
    lassign $entry slew name pin
    if {$slew <= $kit_max_slew_clock && $clock >= $count && $data >= $count} {
        break
    }
    if {[sta::is_clock $pin]} {
        if {$slew > $kit_max_slew_clock} { incr clock_over }
        if {$clock < $count} {
            puts [format "SLEW CLOCK %.2f %s" $slew $name]
            incr clock
        }
    } else {
        if {$slew > $kit_max_slew_data} { incr data_over }
        if {$data < $count} {
            puts [format "SLEW DATA %.2f %s" $slew $name]
            incr data
        }
    }
}
puts "SLEW OVER CLOCK $clock_over"
puts "SLEW OVER DATA $data_over"
puts "FLAT DONE"
