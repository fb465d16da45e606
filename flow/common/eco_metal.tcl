# Metal-only ECO on the spare cells of a routed level

source [file join [file dirname [info script]] setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set this_script [file normalize [info script]]
set sdc [file join $repo constraints $level.sdc]
set modes {func func_fresh shift}
set timed_corners {SS FF}
set reports [file join $build_dir reports]
set work [file join $build_dir eco_work]
file mkdir $reports $work [file join $build_dir logs]
if {[info exists ::env(ECO_LAYERS)]} {
    set eco_layers $::env(ECO_LAYERS)
}
set step patch
if {[info exists ::env(ECO_STEP)]} {
    set step $::env(ECO_STEP)
}
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
}

proc fail {message} {
    puts stderr "eco_metal ($::step): $message"
    exit 1
}

proc load_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
    set_layer_settings
}

# Worst and total slack of every mode and corner
proc measure {} {
    set figures {}
    foreach mode $::modes {
        load_mode $mode
        foreach corner $::timed_corners {
            dict set figures $mode $corner [list \
                [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        }
    }
    return $figures
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

proc write_file {path text} {
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

proc read_file {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# A later step, in a session of its own
proc run_step {name} {
    set log [file join $::build_dir logs eco_metal_$name.log]
    if {[catch {exec env ECO_STEP=$name ECO_LAYERS=$::eco_layers [info nameofexecutable] -exit -no_init \
            $::this_script > $log 2>@1} message]} {
        fail "step $name failed, see $log"
    }
}

proc clear_dont_touch {object} {
    if {[$object isDoNotTouch]} {
        lappend ::kept_flags $object
        $object setDoNotTouch 0
    }
}

# ------------------------------------------------------------------ patch
if {$step eq "patch"} {
    set started [clock seconds]
    set base_dir [file normalize $::env(ECO_BASE)]
    set map_script [file normalize $::env(ECO_MAP)]
    # The final database, fill included, is the base: from 7_eco.odb the fill
    # would be placed anew, and sign-off compares the fill with the base too.
    read_db [file join $base_dir 8_final.odb]
    set ::clock_tree_built 1
    set block [ord::get_db_block]

    foreach corner $kit_corners {
        read_spef -corner $corner [file join $base_dir 8_final.spef]
    }
    set before [measure]
    set cells_before [cell_state]
    set nets_before [net_state]

    # Patch script
    # The map calls spare_register once for each new register and spare_wire with
    # its table of connections: instance, pin, net and, after them, what the net
    # carries. Both only record; the edits follow below.
    set registers {}
    set connections {}

    proc spare_register {rtl_name spare} {
        lappend ::registers [list $rtl_name $spare]
    }

    proc spare_wire {table} {
        foreach line [split $table \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[catch {llength $line} words] || $words < 3} {
                fail "map line is not instance, pin, net and a note: $line"
            }
            lappend ::connections [list {*}[lrange $line 0 2] [lrange $line 3 end]]
        }
    }

    source $map_script
    if {![llength $connections]} {
        fail "$map_script lists no connection"
    }

    # Map against the new netlist
    # Each register that the map puts on a spare flop must be a register of the
    # netlist synthesized from the changed RTL.
    set reference_text [read_file $::env(ECO_NETLIST)]
    foreach entry $registers {
        lassign $entry rtl_name spare
        set pattern [string map {. \\. [ \\[ ] \\] $ \\$} $rtl_name]
        if {![regexp "\\n\\s*\\w+\\s+\\\\?${pattern}(\\\$\\S*)?\\s+\\(" $reference_text]} {
            fail "register $rtl_name is not in $::env(ECO_NETLIST)"
        }
        if {![regexp {^spare_c\d\d_(sdff|dff|dffr)_\d+$} $spare]} {
            fail "$spare, given for $rtl_name, is no spare flop"
        }
    }

    # Connections
    # Spare cells may take any pin; a cell of the base may only have an input moved
    # to another net. A net named eco_* is new, any other must be in the base. The
    # gates, tie cells and tie nets are dont_touch, and odb refuses to rewire them,
    # so the flags come off for the edit and go back on after it.
    set created {}
    set kept_flags {}
    foreach entry $connections {
        lassign $entry inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            fail "no pin $pin_name on $inst_name ([[$inst getMaster] getName])"
        }
        if {![regexp {^spare_c\d\d_} $inst_name] && ![$iterm isInputSignal]} {
            fail "$inst_name/$pin_name is an output of a base cell; only spare outputs may drive new nets"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} {
                fail "no net $net_name; new nets are named eco_*"
            }
            set net [odb::dbNet_create $block $net_name]
            lappend created $net_name
        }
        set old [$iterm getNet]
        foreach object [list $inst $net $old] {
            if {$object ne "NULL"} {
                clear_dont_touch $object
            }
        }
        $iterm disconnect
        $iterm connect $net
    }
    foreach object [lsort -unique $kept_flags] {
        $object setDoNotTouch 1
    }

    # Checks of the edit
    if {[cell_state] ne $cells_before} {
        fail "the edit added, removed, moved or resized a cell"
    }
    set touched {}
    dict for {name pins} [net_state] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend touched $name
        }
    }
    foreach name $touched {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1} {
            fail "net $name has $drivers drivers after the edit"
        }
        if {$name in $created && !$loads} {
            fail "new net $name has no load"
        }
    }

    # Spare flops
    # The scan pins stay on the tie net, since the flop joins no chain, and the
    # clock must be a leaf net that already clocks registers.
    foreach entry $registers {
        lassign $entry rtl_name spare
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} {
            fail "no spare flop $spare"
        }
        foreach pin {SE SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && ![regexp {^spare_c\d\d_lo$} [[$iterm getNet] getName]]} {
                fail "$spare/$pin left its tie net"
            }
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set sinks 0
        foreach iterm [$clock_net getITerms] {
            if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK" &&
                [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {!$sinks} {
            fail "$spare is clocked by [$clock_net getName], which clocks no other register"
        }
        set data_net [[$inst findITerm D] getNet]
        if {$data_net eq "NULL" || [regexp {^spare_c\d\d_(lo|hi)$} [$data_net getName]]} {
            fail "$spare, the register $rtl_name, has no function at D"
        }
    }

    # Patched database and DEF, the touched nets without wires
    set destroyed 0
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    write_db [file join $work patched.odb]
    write_def [file join $work patched.def]
    write_file [file join $work touched.txt] [join $touched \n]\n

    # Figures for the report of the last step
    set used {}
    foreach entry $connections {
        set name [lindex $entry 0]
        if {[regexp {^spare_c\d\d_} $name] && ![dict exists $used $name]} {
            set inst [$block findInst $name]
            dict set used $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    write_file [file join $work patch.tcl] [join [list \
        [list set started $started] [list set before $before] [list set connections $connections] \
        [list set registers $registers] [list set created $created] [list set destroyed $destroyed] \
        [list set used $used] [list set base_dir $base_dir] [list set map_script $map_script]] \n]\n

    run_step route
    run_step finish
    puts [read_file [file join $reports eco_metal.txt]]
    exit 0
}

# ------------------------------------------------------------------ route
# The router moves the wires of neighbours, on any layer, to make way for the
# nets that it routes: 50 nets up to M6 in the first bank trial, routed in the
# base database. So this session reads the patched DEF and makes every net but
# the touched ones special, its wire shapes special wires, which the router
# takes as fixed metal.
if {$step eq "route"} {
    read_technology
    read_def [file join $work patched.def]
    set block [ord::get_db_block]
    set touched [split [string trim [read_file [file join $work touched.txt]]] \n]
    set touched_set {}
    foreach name $touched {
        dict set touched_set $name 1
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "eco_metal: $held nets held as special wires, [llength $touched] to route"

    # The level's own layers stay set: at the top, the banks' pins lie on M5,
    # and a top layer below them stops the global route (GRT-0029).
    set_routing_layers -signal $kit_signal_layers($level) -clock $kit_clock_layers($level)
    run_hook net_layers $eco_layers $touched
    if {[catch {global_route} message]} {
        fail "global route failed: $message"
    }
    # A call that ends with violations leaves its wires, and the next call
    # goes on from them (a top trial closed so on its second call).
    set drc_report [file join $reports eco_metal_drc.rpt]
    for {set call 1} {$call <= 3} {incr call} {
        file delete $drc_report
        if {[catch {detailed_route -output_drc $drc_report} message]} {
            fail "detailed route failed: $message"
        }
        set violations [detailed_route_num_drvs]
        puts "eco_metal: detailed route call $call, $violations violations"
        if {$violations == 0} break
    }
    if {$violations > 0} {
        fail "$violations router violations left, see $drc_report"
    }
    run_hook net_routing_report [file join $reports eco_metal_net_routing.rpt]
    write_def [file join $work routed.def]
    exit 0
}

# ------------------------------------------------------------------ finish
# The routed wires go into the patched database by the wire encoder. A
# database read back from DEF would not serve: extracted, the bank's base read
# so had its worst setup 16 ps below the same base read from its database.
if {$step ne "finish"} {
    fail "unknown step"
}
source [file join $work patch.tcl]
read_db [file join $work patched.odb]
set ::clock_tree_built 1
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set touched [split [string trim [read_file [file join $work touched.txt]]] \n]

# Wires of the touched nets from the routed DEF
# Each routing statement becomes a path of the encoder: its points, a via or a
# patch. A * repeats the coordinate of the point before it.
set routed_text [read_file [file join $work routed.def]]
if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $routed_text -> nets_text]} {
    fail "no NETS section in the routed DEF"
}
set records {}
foreach record [split [string map [list ";\n" \x01] $nets_text] \x01] {
    set words [regexp -all -inline {\S+} $record]
    if {[lindex $words 0] ne "-"} continue
    regsub -all {\\(.)} [lindex $words 1] {\1} name
    dict set records $name [lrange $words 2 end]
}
set encoder [odb::dbWireEncoder]
foreach name $touched {
    if {![dict exists $records $name]} {
        fail "net $name is not in the routed DEF"
    }
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set statements {}
    set wiring 0
    set words [dict get $records $name]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word eq "+"} {
            incr i
            set wiring [expr {[lindex $words $i] in {ROUTED FIXED COVER}}]
            if {$wiring} {
                lappend statements {}
            } else {
                incr i
            }
        } elseif {$wiring && $word eq "NEW"} {
            lappend statements {}
        } elseif {$wiring} {
            lset statements end [concat [lindex $statements end] [list $word]]
        }
    }
    if {![llength $statements]} {
        fail "net $name has no wiring in the routed DEF"
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach statement $statements {
        set layer [$tech findLayer [lindex $statement 0]]
        if {$layer eq "NULL"} {
            fail "net $name: no layer [lindex $statement 0]"
        }
        $encoder newPath $layer ROUTED
        set last {0 0}
        for {set i 1} {$i < [llength $statement]} {incr i} {
            set word [lindex $statement $i]
            if {$word eq "("} {
                set end [lsearch -start $i $statement ")"]
                set point [lrange $statement [expr {$i + 1}] [expr {$end - 1}]]
                foreach index {0 1} {
                    if {[lindex $point $index] eq "*"} {
                        lset point $index [lindex $last $index]
                    }
                }
                set last [lrange $point 0 1]
                if {[llength $point] == 3} {
                    $encoder addPoint {*}$point 0
                } else {
                    $encoder addPoint {*}$point
                }
                set i $end
            } elseif {$word eq "RECT"} {
                $encoder addRect {*}[lrange $statement [expr {$i + 2}] [expr {$i + 5}]]
                incr i 6
            } else {
                set via [$tech findVia $word]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $word]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    fail "net $name: unknown via or keyword $word"
                }
            }
        }
    }
    $encoder end
}

# Routing checks
# The rule check also marks false faults at the edges of its tiles, so its
# count is reported and sign-off's routing check judges it.
set drc_report [file join $reports eco_metal_check.rpt]
file delete $drc_report
if {[catch {drt::check_drc -output_file $drc_report} message]} {
    fail "routing check failed: $message"
}
if {![file exists $drc_report]} {
    fail "the routing check wrote no report"
}
set markers [regexp -all -line {^violation type} [read_file $drc_report]]
set wiring_faults unchecked
run_hook wiring_check
if {$wiring_faults ne "0"} {
    fail "wiring faults in the patched layout: $wiring_faults"
}

# Outputs
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db [file join $build_dir 8_final.odb]
write_def [file join $build_dir 8_final.def]
write_verilog [file join $build_dir 8_final.v]
write_verilog -include_pwr_gnd [file join $build_dir 8_final_pg.v]

# GDS
# As the level's final stage streams it. At the top the bank's routed GDS
# from the base fills the empty bank cells.
set gds [file join $build_dir 8_final.gds]
set gds_log [file join $build_dir logs gds_merge.log]
set lefs [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs]
set empty {^fakeregfile_}
set streamed $gds
if {$level eq "lsq_top"} {
    lappend lefs [file join $bank_dir abstract lsq_bank.lef]
    set empty {^(fakeregfile_.*|lsq_bank)$}
    set streamed [file join $build_dir 8_final_top.gds]
}
if {[catch {exec $python [file join $repo flow common gds_merge.py] \
        --def [file join $build_dir 8_final.def] --lyt $kit_layer_map --lef {*}$lefs \
        --gds {*}$kit_cell_gds --empty $empty --out $streamed > $gds_log 2>@1} message]} {
    fail "GDS stream failed, see $gds_log"
}
if {$level eq "lsq_top"} {
    set bank_merge {
import sys
import klayout.db as db
bank_gds, top_gds, out = sys.argv[1:]
layout = db.Layout()
layout.read(bank_gds)
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(top_gds, options)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lsq_top"]:
    sys.exit("top cells after the merge: " + " ".join(tops))
layout.write(out)
}
    if {[catch {exec $python -c $bank_merge [file join $bank_dir 8_final.gds] $streamed $gds \
            >> $gds_log 2>@1} message]} {
        fail "bank GDS merge failed, see $gds_log"
    }
    file delete $streamed
}

# Extraction and timing
extract_parasitics -ext_model_file $kit_extraction_rules
set spef [file join $build_dir 8_final.spef]
write_spef $spef
foreach corner $kit_corners {
    read_spef -corner $corner $spef
}
set after [measure]
load_mode func
write_sdc [file join $build_dir 8_final.sdc]

# Wires by layer against the base
set layer_report [file join $reports eco_metal_layers.txt]
if {[catch {exec $python [file join $repo flow common wire_layers.py] \
        --base [file join $base_dir 8_final.def] --eco [file join $build_dir 8_final.def] \
        --touched [join $touched ,] --out $layer_report 2>@1} message]} {
    fail "wire comparison failed: $message"
}

# Report
set lines {}
lappend lines "$level metal-only ECO on [file join $base_dir 8_final.odb]"
lappend lines "Patch script [file tail $map_script], [llength $connections] connections,\
    [llength $registers] new registers"
lappend lines ""
lappend lines "Nets touched by the patch: [llength $touched] (new: [llength $created], wires destroyed: $destroyed)"
lappend lines "Routing layers of the touched nets: $eco_layers"
set routing_report [file join $reports eco_metal_net_routing.rpt]
if {[file exists $routing_report] && [regexp {(\d+) of (\d+) nets miss} [read_file $routing_report] -> missing checked]} {
    lappend lines "Nets off those layers, pin access aside: $missing of $checked"
} else {
    lappend lines "Nets off those layers: not reported"
}
lappend lines "Rule markers of the routing check: $markers"
lappend lines "Wiring faults: $wiring_faults"
lappend lines "Run time: [expr {[clock seconds] - $started}] s"
lappend lines ""
lappend lines "Slack in ps, worst and total negative, base against ECO"
lappend lines [format "%-11s %-6s %12s %12s %12s %12s %12s %12s %12s %12s" mode corner \
    "setup base" "ECO" "TNS base" "ECO" "hold base" "ECO" "TNS base" "ECO"]
foreach mode $modes {
    foreach corner $timed_corners {
        lassign [dict get $before $mode $corner] setup setup_tns hold hold_tns
        lassign [dict get $after $mode $corner] setup2 setup_tns2 hold2 hold_tns2
        lappend lines [format "%-11s %-6s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" \
            $mode $corner $setup $setup2 $setup_tns $setup_tns2 $hold $hold2 $hold_tns $hold_tns2]
    }
}
lappend lines ""
lappend lines "Spare cells used (um)"
dict for {name cell} $used {
    lassign $cell master x y
    lappend lines [format "  %-24s %-24s %8.3f %8.3f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
lappend lines ""
lappend lines "Registers on spare flops"
foreach entry $registers {
    lappend lines [format "  %-24s %s" {*}$entry]
}
lappend lines ""
lappend lines "Touched nets"
foreach name [lsort $touched] {
    lappend lines "  $name"
}
lappend lines ""
write_file [file join $reports eco_metal.txt] [join $lines \n]\n[read_file $layer_report]
