# Bank abstract: LEF and one timing view a corner

set repo [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $::env(BUILD_DIR)
set abstract_dir [file join $build_dir abstract]
set source_db [file join $build_dir 5_place.odb]
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne ""} {
    set source_db [file join $build_dir $::env(ABSTRACT_SOURCE)]
}
file mkdir $abstract_dir

# Timing view of one corner
# A session that holds several corners gives the fast view the slow clock to
# output, so each corner is written in a session of its own with only its own
# libraries. The SDC leaves out the driving cell, which would otherwise be
# counted into every arc of the view.
if {[info exists ::env(ABSTRACT_CORNER)]} {
    set corner $::env(ABSTRACT_CORNER)
    source [file join $::env(KIT_DIR) kit.tcl]
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    define_corners $corner
    foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
    read_db $source_db
    set ::env(SDC_DRIVERS) 0
    # Before the clock tree the bank's SDC leaves out its input minimum delays
    set ::clock_tree_built 0
    read_sdc [file join $repo constraints lsq_bank.sdc]
    source $kit_rc

    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # Stages from the clock tree on time the clock as propagated
    regexp {^([0-9]+)_} [file tail $source_db] -> stage
    set clock_tree [expr {$stage >= 6}]
    if {$clock_tree} {
        set ::clock_tree_built 1
        read_sdc [file join $repo constraints lsq_bank.sdc]
        set_propagated_clock [all_clocks]
    }
    # The extraction reaches the timer only once its SPEF is read back: left in
    # the database, the view was written without wires, and its clock latency
    # was 125 ps where the routed bank has 174 ps at SS.
    if {$routed} {
        extract_parasitics -ext_model_file $kit_extraction_rules
        set spef [file join $abstract_dir lsq_bank_$corner.spef]
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    # Clock insertion
    # The top hangs each bank's clock pin on its tree so that the bank's
    # registers arrive with the top's own. It reads the delay from the clock
    # pin to the registers here, from the routed bank with the SDC's derates
    # of func, and not from the view's clock tree paths.
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        puts stderr "abstract: no register clock pins on clk"
        exit 1
    }
    set out [open [file join $abstract_dir lsq_bank_clock_$corner.txt] w]
    puts $out "# lsq_bank clock pin to register arrival, corner $corner, mode func, ps; written by flow/lsq_bank/abstract.tcl"
    puts $out [format "registers %d" [llength $late]]
    puts $out [format "late_mean %.2f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
    puts $out [format "early_mean %.2f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    puts $out [format "late_min %.2f" [tcl::mathfunc::min {*}$late]]
    puts $out [format "late_max %.2f" [tcl::mathfunc::max {*}$late]]
    close $out

    # The view holds plain corner delays. The top's SDC derates the bank's
    # arcs with its own OCV and aging, which would otherwise count twice.
    unset_timing_derate

    write_timing_model -corner $corner -library_name lsq_bank_$corner -cell_name lsq_bank \
        [file join $abstract_dir lsq_bank_$corner.lib]
    exit 0
}

source [file join [file dirname [info script]] .. common setup.tcl]
read_db $source_db

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# M5 band
# The blockage along the pin edge only steered the bank's own router. Left in,
# it would become the very obstruction beside the pins that it keeps away. The
# abstract writer also merges the pins into the M5 obstruction, and the top's
# router marks its end-of-line keep-out against such a shape where it stands
# alone over a pin. Below the band's depth the bank has no M5 metal but the
# pins, so the M5 obstruction is cut off there.
set band 0
set band_depth 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m5} {
        set band_depth [expr {max($band_depth, [$box yMax])}]
        odb::dbObstruction_destroy $obstruction
        incr band
    }
}
set band_depth [expr {$band_depth / double($dbu)}]
puts "abstract: $band M5 band blockages left out, M5 obstruction from y $band_depth um"

# Reserved M6 tracks
# The routing blockages on the top's tracks are the bank's own. They come out
# of the view, and the M6 obstruction that the abstract grows around the
# bank's wires is cut back to the spacing around each reserved track.
set reserved_bands {}
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend reserved_bands [list [expr {$center - $clearance}] [expr {$center + $clearance}]]
        odb::dbObstruction_destroy $obstruction
    }
}
set reserved_bands [lsort -integer -index 0 $reserved_bands]
puts "abstract: [llength $reserved_bands] reserved M6 tracks left open"

set raw_lef [file join $abstract_dir lsq_bank.raw.lef]
write_abstract_lef $raw_lef

# Cut one obstruction rectangle, in microns, around the reserved bands
proc open_reserved {x1 y1 x2 y2} {
    set dbu $::dbu
    set low [expr {round($y1 * $dbu)}]
    set high [expr {round($y2 * $dbu)}]
    set pieces {}
    foreach band $::reserved_bands {
        lassign $band band_low band_high
        if {$band_high <= $low || $band_low >= $high} {
            continue
        }
        if {$band_low > $low} {
            lappend pieces [list $low $band_low]
        }
        set low [expr {max($low, $band_high)}]
    }
    if {$low < $high} {
        lappend pieces [list $low $high]
    }
    set rects {}
    foreach piece $pieces {
        lassign $piece piece_low piece_high
        lappend rects [format "     RECT  %s %.4f %s %.4f ;" $x1 [expr {$piece_low / double($dbu)}] \
            $x2 [expr {$piece_high / double($dbu)}]]
    }
    return $rects
}

set in [open $raw_lef]
set lines [split [read $in] \n]
close $in
set section ""
set layer ""
set output {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set section ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && $layer eq "M6" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend output {*}[open_reserved $x1 $y1 $x2 $y2]
        continue
    } elseif {$section eq "obs" && $layer eq "M5" && $band_depth > 0 &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] &&
              $y1 < $band_depth} {
        if {$y2 > $band_depth} {
            lappend output [format "     RECT  %s %s %s %s ;" $x1 $band_depth $x2 $y2]
        }
        continue
    }
    lappend output $line
}
set out [open [file join $abstract_dir lsq_bank.lef] w]
puts -nonewline $out [join $output \n]
close $out
file delete $raw_lef

# Timing views
foreach corner {SS FF TT} {
    set log [file join $build_dir logs abstract_$corner.log]
    if {[catch {exec env ABSTRACT_CORNER=$corner [info nameofexecutable] -exit -no_init \
            [file normalize [info script]] > $log 2>@1} message]} {
        puts stderr "abstract: the $corner view failed, see $log"
        exit 1
    }
    puts "abstract: lsq_bank_$corner.lib written"
}
