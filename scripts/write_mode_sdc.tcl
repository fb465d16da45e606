# One mode's constraints of a level, resolved against its final netlist and
# written as plain SDC. Settings come from the environment.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDC ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

set mode [setting SDC_MODE]
set top [setting SDC_TOP]

# Libraries of every corner, and the block's views where the level holds blocks
source [setting SDC_KIT]
define_corners {*}$kit_corners
foreach corner $kit_corners {
    foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(SDC_BLOCK_VIEWS)] && $::env(SDC_BLOCK_VIEWS) ne ""} {
        read_liberty -corner $corner [string map [list CORNER $corner] $::env(SDC_BLOCK_VIEWS)]
    }
}

read_verilog [setting SDC_NETLIST]
link_design $top
foreach corner $kit_corners {
    read_spef -corner $corner [setting SDC_SPEF]
}

# Port budgets count from the built tree's mean arrival, so the clocks are
# propagated before the budgets are worked out and written.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting SDC_SOURCE]
set_propagated_clock [all_clocks]

# The writer gives no units, so the file states those of the cell libraries.
set target [setting SDC_OUT]
write_sdc -digits 4 $target
set in [open $target]
set text [read $in]
close $in
set out [open $target w]
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
set clocks [regexp -all -line {^create_clock } $text]
if {$clocks == 0} {
    puts "SDC ERROR no clock in $target"
    exit 1
}
puts "SDC $top $mode: $clocks clocks, [regexp -all -line {^set_input_delay } $text] input delays,\
 [regexp -all -line {^set_output_delay } $text] output delays"
puts "SDC DONE"
