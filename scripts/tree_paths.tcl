# Clock tree paths of a saved stage of the top: for every sink of the core
# clock, its late arrival and the cells between it and the clock port. Run in
# the place-and-route tool with LEVEL=lsq_top, BUILD_DIR, KIT_DIR, BANK_DIR,
# TREE_DB (a stage's .odb) and TREE_OUT (the report); TREE_SPEF, if set, is read
# in place of placement parasitics. Times are SS, mode func, with derates.

source [file join [file dirname [info script]] .. flow common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(TREE_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join $repo constraints lsq_top.sdc]
set_propagated_clock [all_clocks]
set_layer_settings
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef -corner SS $::env(TREE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(TREE_OUT) w]

# The cells of the clock network above a sink, nearest first
proc tree_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain [list [$inst getName] $master]
        set next NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                [[$input getMTerm] getName] in {A CLK}} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set iterm $next
    }
    return $chain
}

set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
foreach pin $sinks {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set port [lindex [split $name /] end]
    set iterm [$inst findITerm $port]
    set chain [tree_chain $iterm]
    set cells [lmap item $chain {lindex $item 1}]
    puts $out [format "TREE SINK %s %.1f %.1f %d %s" $name [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [llength $chain] [join $cells ,]]
}

foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lsq_bank" *] -filter "name == clk"] {
    puts $out [format "TREE BANKPIN %s %.1f %.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set buffers 0
foreach inst [$block getInsts] {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[[$output getNet] getSigType] ne "CLOCK" && ![sta::is_clock [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $out "TREE CELL [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    incr buffers
}
puts $out "TREE CELLS $buffers"
close $out
puts "tree paths written to $::env(TREE_OUT)"
