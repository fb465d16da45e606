# Top abstract: LEF and one timing view a corner and mode

set repo [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $::env(BUILD_DIR)
set bank_dir $::env(BANK_DIR)
set abstract_dir [file join $build_dir abstract]
set source_db [file join $build_dir 8_final.odb]
set spef [file join $build_dir 8_final.spef]
set view_sdc [file join $abstract_dir lsq_top_views.sdc]
file mkdir $abstract_dir

# Derates carried by a view
# The model writer leaves set_timing_derate out, so the derates that belong
# in the view are annotated as delays instead (see the view session below).
# OCV stays out of every view and is the integrator's to apply, as the top's
# own SDC does to the banks' views. What remains of the SDC's derates is the
# end-of-life aging on late cell delays (func) and the register files' 10%
# each way for their typical-only view.
proc view_derates {mode} {
    set aging [expr {$mode eq "func_fresh" ? 1.0 : $::kit_aging_derate}]
    return [dict create \
        cell_early 1.0 cell_late $aging \
        regfile_early 0.90 regfile_late [expr {$aging * 1.10}]]
}

# Every min:typ:max triple of an SDF line, the early value scaled by one factor
# and the late value by the other
proc scale_triples {line early late} {
    set result ""
    set start 0
    foreach {whole low typical high} [regexp -all -inline -indices \
            {\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)} $line] {
        append result [string range $line $start [expr {[lindex $whole 0] - 1}]]
        set low [string range $line {*}$low]
        set typical [string range $line {*}$typical]
        set high [string range $line {*}$high]
        if {$low ne ""} { set low [format %.3f [expr {$low * $early}]] }
        if {$high ne ""} { set high [format %.3f [expr {$high * $late}]] }
        append result "($low:$typical:$high)"
        set start [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $line $start end]
    return $result
}

# Cell delays of an SDF file scaled by the view's derates; wires and timing
# checks stay as they are
proc scale_sdf {source target derates regfile_pattern} {
    set in [open $source]
    set out [open $target w]
    set cell_type ""
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {\(CELLTYPE\s+"([^"]+)"\)} $line -> cell_type]} {
        } elseif {[string first (IOPATH $line] >= 0} {
            if {[regexp $regfile_pattern $cell_type]} {
                set line [scale_triples $line [dict get $derates regfile_early] [dict get $derates regfile_late]]
            } else {
                set line [scale_triples $line [dict get $derates cell_early] [dict get $derates cell_late]]
            }
            incr scaled
        }
        puts $out $line
    }
    close $in
    close $out
    return $scaled
}

# Delay and constraint tables of a view, by timing group
# A group is named by its pin, related pin, type, sense, condition and its
# place among groups of the same name, so that two views of one design can
# be compared group by group.
set table_pattern {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(}

proc read_tables {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set tables [dict create]
    set pin ""
    set group ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [dict create pin $pin related "" type "" sense "" condition ""]
        } elseif {$group ne "" && $table eq "" &&
                  [regexp {^\s*(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set group [dict get {related_pin related timing_type type timing_sense sense sdf_cond condition} $key] $value
        } elseif {$group ne "" && [regexp $::table_pattern $line -> kind]} {
            set name [join [dict values $group] |]
            set table $kind
            set values {}
        } elseif {$table ne ""} {
            foreach row [regexp -all -inline {"[^"]*"} $line] {
                lappend values {*}[split [string trim $row \"] ,]
            }
            if {[regexp {^\s*\}} $line]} {
                set index 0
                while {[dict exists $tables "$name|$index|$table"]} { incr index }
                dict set tables "$name|$index|$table" $values
                set table ""
            }
        }
    }
    return $tables
}

# The annotated models may choose other load points for the same group, so
# two tables are compared at their first entry, the smallest slew and load.
proc first_difference {later earlier} {
    if {[llength $later] == 0 || [llength $earlier] == 0} {
        error "empty table in an annotated model"
    }
    return [expr {[lindex $later 0] - [lindex $earlier 0]}]
}

# The view: the plain model's tables, each moved by the difference that the
# derated delays make to its group
proc shift_tables {plain annotated derated target} {
    set before [read_tables $annotated]
    set after [read_tables $derated]
    if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
        error "the annotated models differ in their timing groups"
    }
    set shifts [dict create]
    dict for {key values} $after {
        dict set shifts $key [first_difference $values [dict get $before $key]]
    }

    set in [open $plain]
    set lines [split [read $in] \n]
    close $in
    set pin ""
    set group ""
    set table ""
    set seen [dict create]
    set moved 0
    set unmatched 0
    set largest 0.0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [dict create pin $pin related "" type "" sense "" condition ""]
        } elseif {$group ne "" && $table eq "" &&
                  [regexp {^\s*(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            dict set group [dict get {related_pin related timing_type type timing_sense sense sdf_cond condition} $key] $value
        } elseif {$group ne "" && [regexp $::table_pattern $line -> kind]} {
            set name [join [dict values $group] |]
            set index 0
            while {[dict exists $seen "$name|$index|$kind"]} { incr index }
            dict set seen "$name|$index|$kind" 1
            set table $kind
            set shift 0.0
            if {[dict exists $shifts "$name|$index|$kind"]} {
                set shift [dict get $shifts "$name|$index|$kind"]
                incr moved
                set largest [expr {max($largest, abs($shift))}]
            } else {
                incr unmatched
            }
        } elseif {$table ne ""} {
            set rebuilt ""
            set start 0
            foreach whole [regexp -all -inline -indices {"[^"]*"} $line] {
                append rebuilt [string range $line $start [expr {[lindex $whole 0] - 1}]]
                set row [string range $line [expr {[lindex $whole 0] + 1}] [expr {[lindex $whole 1] - 1}]]
                set numbers [lmap value [split $row ,] {format %.2f [expr {$value + $shift}]}]
                append rebuilt "\"[join $numbers ,]\""
                set start [expr {[lindex $whole 1] + 1}]
            }
            append rebuilt [string range $line $start end]
            set line $rebuilt
            if {[regexp {^\s*\}} $line]} {
                set table ""
            }
        }
        lappend output $line
    }
    set out [open $target w]
    puts -nonewline $out [join $output \n]
    close $out
    return [list $moved $unmatched $largest]
}

# Timing view of one corner and mode
# A session that holds several corners gives every view the slow clock to
# output, so each view is written in a session of its own with only its own
# corner's libraries and the banks' view of that corner.
if {[info exists ::env(ABSTRACT_CORNER)]} {
    set corner $::env(ABSTRACT_CORNER)
    set mode $::env(ABSTRACT_MODE)
    set name lsq_top_${corner}_$mode
    source [file join $::env(KIT_DIR) kit.tcl]
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    define_corners $corner
    foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [file join $bank_dir abstract lsq_bank_$corner.lib]
    read_db $source_db
    source $kit_rc
    read_spef $spef
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]

    set work [file join $abstract_dir work_$name]
    file mkdir $work
    set plain [file join $work plain.lib]
    set annotated [file join $work annotated.lib]
    set derated [file join $work derated.lib]
    write_timing_model -corner $corner -library_name $name -cell_name lsq_top $plain

    # Derated delays
    # The design's own delays are written out and read back once as they are
    # and once derated. The two models differ only by the derates, and that
    # difference moves the plain model's tables, which keep their slew and
    # load axes. Annotated delays alone would flatten the tables.
    set sdf [file join $work plain.sdf]
    set derated_sdf [file join $work derated.sdf]
    write_sdf -corner $corner $sdf
    set scaled [scale_sdf $sdf $derated_sdf [view_derates $mode] {^fakeregfile_}]
    puts "abstract: $scaled cell delays derated for $mode"
    read_sdf -corner $corner $sdf
    write_timing_model -corner $corner -library_name $name -cell_name lsq_top $annotated
    read_sdf -corner $corner $derated_sdf
    write_timing_model -corner $corner -library_name $name -cell_name lsq_top $derated

    lassign [shift_tables $plain $annotated $derated [file join $abstract_dir $name.lib]] \
        moved unmatched largest
    puts [format "abstract: %s, %d tables moved by up to %.2f ps, %d without a match" \
        $name $moved $largest $unmatched]
    if {$moved == 0 || $unmatched > 0} {
        puts stderr "abstract: $unmatched tables of $name have no match in the annotated models"
        exit 1
    }
    file delete -force $work
    exit 0
}

source [file join $::env(KIT_DIR) kit.tcl]

# Constraints for the views
# The SDC's driving cell on every input, the clock port's among them, would
# be counted into every arc of a view, so the views are written from a copy
# without it.
set in [open [file join $repo constraints lsq_top.sdc]]
set lines [split [read $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
    puts stderr "abstract: expected one set_driving_cell line in lsq_top.sdc, found [expr {[llength $lines] - [llength $kept]}]"
    exit 1
}
set out [open $view_sdc w]
puts -nonewline $out [join $kept \n]
close $out

# Timing views
# SS is written aged and fresh, FF for hold and TT for typical timing.
set views {SS func SS func_fresh FF func TT func}
foreach {corner mode} $views {
    set log [file join $build_dir logs abstract_${corner}_$mode.log]
    if {[catch {exec env ABSTRACT_CORNER=$corner ABSTRACT_MODE=$mode [info nameofexecutable] -exit -no_init \
            [file normalize [info script]] > $log 2>@1} message]} {
        puts stderr "abstract: the $corner $mode view failed, see $log"
        exit 1
    }
    puts "abstract: lsq_top_${corner}_$mode.lib written"
}

# LEF
# Up to the highest signal layer (M7) every layer is blocked over the whole
# outline, since the chip routes nothing over the macro there. Above it lies
# only the supply mesh, whose straps keep their own shapes, so that the chip
# sees the metal it connects to. The writer lets shapes at the edge reach a
# few nm beyond the outline, so every obstruction is clipped to it.
read_db $source_db
set detailed_lef [file join $abstract_dir lsq_top.detailed.lef]
set blocked_lef [file join $abstract_dir lsq_top.blocked.lef]
write_abstract_lef $detailed_lef
write_abstract_lef -bloat_occupied_layers $blocked_lef
regexp {^M\d+-M(\d+)$} $kit_signal_layers(lsq_top) -> highest_signal

# Obstruction lines of a LEF by layer, and the lines around them
proc read_obstructions {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set head {}
    set tail {}
    set layers [dict create]
    set section head
    foreach line $lines {
        if {$section eq "head" && [regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section tail
            lappend tail $line
        } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            dict set layers $layer {}
        } elseif {$section eq "obs"} {
            dict lappend layers $layer $line
        } else {
            lappend $section $line
        }
    }
    if {$section ne "tail"} {
        error "no obstructions in $path"
    }
    return [list $head $layers $tail]
}

lassign [read_obstructions $blocked_lef] head blocked tail
lassign [read_obstructions $detailed_lef] - detailed -
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $head \n] -> width height]} {
    puts stderr "abstract: no SIZE in $blocked_lef"
    exit 1
}
set output $head
lappend output "  OBS"
set layers [lsort -unique [concat [dict keys $blocked] [dict keys $detailed]]]
foreach layer $layers {
    set source $blocked
    if {[regexp {^M(\d+)$} $layer -> number] && $number > $highest_signal} {
        set source $detailed
    }
    if {![dict exists $source $layer]} continue
    set rects {}
    foreach line [dict get $source $layer] {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            puts stderr "abstract: cannot read '$line' in the obstructions of $layer"
            exit 1
        }
        set x1 [expr {max($x1, 0)}]
        set y1 [expr {max($y1, 0)}]
        set x2 [expr {min($x2, $width)}]
        set y2 [expr {min($y2, $height)}]
        if {$x2 > $x1 && $y2 > $y1} {
            lappend rects [format "     RECT  %s %s %s %s ;" $x1 $y1 $x2 $y2]
        }
    }
    if {[llength $rects]} {
        lappend output "    LAYER $layer ;" {*}$rects
    }
}
lappend output {*}$tail
set out [open [file join $abstract_dir lsq_top.lef] w]
puts -nonewline $out [join $output \n]
close $out
file delete $detailed_lef $blocked_lef
puts "abstract: lsq_top.lef written, [llength $layers] layers obstructed, detailed above M$highest_signal"
