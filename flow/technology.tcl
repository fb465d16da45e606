#!/usr/bin/env tclsh
# ASAP7 run-time setup for Lavatera-LSQ, built from the installed platform into $KIT_DIR

if {![info exists env(KIT_DIR)]} {
    puts stderr "technology.tcl: KIT_DIR is not set"
    exit 1
}
set kit_dir [file normalize $env(KIT_DIR)]
file mkdir $kit_dir

if {[info exists env(FLOW_HOME)]} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

proc need {path} {
    if {![file exists $path]} {
        puts stderr "technology.tcl: missing kit file $path"
        exit 1
    }
    return $path
}

# Corners
set corners {SS FF TT}
array set voltage {SS 0.63 FF 0.77 TT 0.70}
array set temperature {SS 100 FF 0 TT 25}

# Threshold flavours, with their cell name suffixes
set flavours {RVT LVT SLVT}
array set suffix {RVT R LVT L SLVT SL}

# Standard cell Liberty
foreach corner $corners {
    set cell_libs($corner) {}
    foreach vt $flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend cell_libs($corner) \
                [need [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]]
        }
        lappend cell_libs($corner) \
            [need [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
    }
}

# SRAM macros
# The register files have a typical view only, so every corner reads the same file
# and the constraints derate it by 10%. Its time unit is ns, so tools that take the
# units from the first library must read it last.
set macros {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs [need [file join $lib_dir $macro.lib]]
}

# Register file LEF copies
# The platform's M4 VDD/VSS bars run across the macro, level with some of
# the M4 signal pins at x 0 to 0.024. In 128x64 they start at x 0.048, so a
# wire or V4 enclosure on such a pin breaks M4 end-of-line, keep-out and
# corner spacing to the bar (1,349 router violations in the bank). In 64x64
# they start at 0.096, which clears the keep-out by 1 nm. The copies clip
# every M4 supply rectangle to x 0.120 .. width - 0.120 (0.048..8.312 and
# 0.096..8.264 both become 0.120..8.240), inside the M4 obstruction, which
# starts at x 0.1, and the M5 straps still land on the bars. The macros have
# no GDS, so only the views change, and sign-off must be given these copies.
set bar_margin 0.120
set macro_lefs {}
foreach macro $macros {
    set source [open [need [file join $lef_dir $macro.lef]]]
    set lines [split [read $source] \n]
    close $source

    set width ""
    set pin ""
    set layer ""
    set clipped 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> size_x]} {
            set width $size_x
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin in {VDD VSS} && $layer eq "M4" &&
                  [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line \
                       -> indent x1 y1 x2 y2]} {
            set x1 [expr {max($x1, $bar_margin)}]
            set x2 [expr {min($x2, $width - $bar_margin)}]
            set line [format "%sRECT %.3f %s %.3f %s ;" $indent $x1 $y1 $x2 $y2]
            incr clipped
        }
        lappend output $line
    }
    if {$width eq "" || $clipped == 0} {
        puts stderr "technology.tcl: no M4 supply bars found in $macro.lef"
        exit 1
    }

    set copy [file join $kit_dir $macro.lef]
    set out [open $copy w]
    puts -nonewline $out [join $output \n]
    close $out
    lappend macro_lefs $copy
}

# LEF
set tech_lef [need [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs {}
foreach vt $flavours {
    lappend cell_lefs [need [file join $lef_dir asap7sc7p5t_28_$suffix($vt)_1x_220121a.lef]]
}

# Cell layout and the GDS layer map
set cell_gds {}
foreach vt $flavours {
    lappend cell_gds [need [file join $platform gds asap7sc7p5t_28_$suffix($vt)_220121a.gds]]
}
set layer_map [need [file join $platform KLayout asap7.lyt]]

# Filler and decap cells
set fill_cells {}
foreach vt $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$suffix($vt)
    }
}

# Cells that no tool may choose
# The x1p and xp cells are the platform's own bar against pin crowding. DFFHQx4 and
# DFFLQx4 have no scan twin, and latches have none either, so every register maps
# to DFFHQN, which scan swap turns into SDFH. DFFASRHQNx1 stays free because the three
# reset synchronizers (core logic, ready outputs and APB) need a clear pin, and
# their flops are left out of scan.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DHLx*
    DLLx*
}

# Hold buffers, barred above by the xp pattern
set hold_cells {}
foreach vt $flavours {
    foreach size {1 2 3 4} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$suffix($vt)
    }
}

# Parasitics
# The platform's layer values stay as they are. Tightening: the clock wire estimate
# is taken from M5, where clock nets above the leaf buffers are routed, and M8 and
# M9 get the resistance of the extraction rules, which the platform leaves at zero.
set platform_rc [need [file join $platform setRC.tcl]]
set rc_lines {}
set source_rc [open $platform_rc]
foreach line [split [read $source_rc] \n] {
    if {[regexp {^\s*set_layer_rc\s} $line] || [regexp {^\s*set_wire_rc\s+-signal\s} $line]} {
        lappend rc_lines [string trim $line]
    }
}
close $source_rc
if {[llength $rc_lines] < 8} {
    puts stderr "technology.tcl: $platform_rc has fewer RC lines than expected"
    exit 1
}
set rc_file [file join $kit_dir rc.tcl]
set out [open $rc_file w]
puts $out "# Wire parasitics for estimates, from [file tail $platform_rc]"
foreach line $rc_lines {
    puts $out $line
}
puts $out "set_layer_rc -layer M8 -resistance 8.4E-03"
puts $out "set_layer_rc -layer M9 -resistance 8.9E-03"
puts $out "set_wire_rc -clock -layer M5"
close $out

# Routing layers by level
# Clock layers apply to clock nets that reach no register or macro pin, that is the
# trunk and branches above the leaf buffers. Leaf nets use the signal range.
array set signal_layers {lsq_bank M2-M6 lsq_top M2-M7}
array set clock_layers {lsq_bank M5-M6 lsq_top M5-M7}

# Timing tightening
# Late cell derate: 5% OCV and 4% end-of-life aging, 1.05 * 1.04 = 1.092 in func and
# shift; func_fresh keeps 1.05. The SDC files carry the same numbers, because
# sign-off reads them without this setup.
set ocv_derate 0.05
set aging_derate 1.04
set max_slew_data 70
set max_slew_clock 40

# Setup file for the stages and synthesis
set out [open [file join $kit_dir kit.tcl] w]
puts $out "# Generated by flow/technology.tcl from $platform"
puts $out ""
puts $out "set kit_platform [list $platform]"
puts $out "set kit_corners [list $corners]"
foreach corner $corners {
    puts $out "set kit_voltage($corner) $voltage($corner)"
    puts $out "set kit_temperature($corner) $temperature($corner)"
}
puts $out ""
puts $out "set kit_vt_suffixes [list [lmap vt $flavours {set suffix($vt)}]]"
foreach corner $corners {
    puts $out "set kit_cell_libs($corner) \{"
    foreach lib $cell_libs($corner) {
        puts $out "    $lib"
    }
    puts $out "\}"
}
puts $out "set kit_macros [list $macros]"
puts $out "set kit_macro_libs [list $macro_libs]"
puts $out ""
puts $out "set kit_tech_lef [list $tech_lef]"
puts $out "set kit_cell_lefs [list $cell_lefs]"
puts $out "set kit_macro_lefs [list $macro_lefs]"
puts $out "set kit_cell_gds [list $cell_gds]"
puts $out "set kit_layer_map [list $layer_map]"
puts $out ""
puts $out "set kit_dont_use [list [string trim [join $dont_use " "]]]"
puts $out "set kit_hold_cells [list $hold_cells]"
puts $out ""
puts $out "set kit_site asap7sc7p5t"
puts $out "set kit_tracks [list [need [file join $platform openRoad make_tracks.tcl]]]"
puts $out "set kit_tap_cell TAPCELL_ASAP7_75t_R"
puts $out "set kit_tie_high {TIEHIx1_ASAP7_75t_R H}"
puts $out "set kit_tie_low {TIELOx1_ASAP7_75t_R L}"
puts $out "set kit_fill_cells [list $fill_cells]"
puts $out "set kit_rc [list $rc_file]"
puts $out "set kit_extraction_rules [list [need [file join $platform rcx_patterns.rules]]]"
puts $out ""
foreach level {lsq_bank lsq_top} {
    puts $out "set kit_signal_layers($level) $signal_layers($level)"
    puts $out "set kit_clock_layers($level) $clock_layers($level)"
}
puts $out ""
puts $out "set kit_ocv_derate $ocv_derate"
puts $out "set kit_aging_derate $aging_derate"
puts $out "set kit_max_slew_data $max_slew_data"
puts $out "set kit_max_slew_clock $max_slew_clock"
close $out

# Library lists for tools that take plain file lists
foreach corner $corners {
    set out [open [file join $kit_dir libs_$corner.txt] w]
    puts $out [join [concat $cell_libs($corner) $macro_libs] \n]
    close $out
}

puts "kit written to $kit_dir"
