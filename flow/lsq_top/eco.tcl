# Top level ECO on the routed design: slew, setup and hold at SS and FF in every
# mode, with the banks judged as flat timing through their netlists finds them

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_top.sdc]
set modes {func func_fresh shift}
set timed_corners {SS FF}

set bank_netlist [file join $bank_dir 8_final.v]
set bank_spef [file join $bank_dir 8_final.spef]
foreach file [list $bank_netlist $bank_spef] {
  if {![file exists $file]} {
    puts stderr "eco: no bank file $file for flat timing"
    exit 1
  }
}

# The ECO runs four times: from the route into 7_eco1, 7_eco2, 7_eco3 and
# 7_eco. Each round repairs what the one before it shows once routed. A third
# round came in because the second left two pins over the slew limit at each
# level on nets that the router led round the register files or the spine
# (run H7), and a fourth because the third, with setup repaired to 20 ps,
# added two buffers whose routed nets reached 76 and 73 ps (run W2).
set eco_input 7_eco3
set eco_output 7_eco
set eco_tag eco
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) in {1 2 3}} {
    set eco_input [lindex {7_route 7_eco1 7_eco2} [expr {$::env(ECO_ROUND) - 1}]]
    set eco_output 7_eco$::env(ECO_ROUND)
    set eco_tag eco$::env(ECO_ROUND)
}
read_db [file join $build_dir $eco_input.odb]
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports
set change_report [file join $reports ${eco_tag}_changes.txt]
file delete $change_report
set started [clock seconds]

proc fail {message} {
  puts stderr "eco: $message"
  exit 1
}

proc load_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set_layer_settings
}

# Extraction, read for each corner
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::kit_extraction_rules
  write_spef $spef
  foreach corner $::kit_corners {
    read_spef -corner $corner $spef
  }
  # A driver without parasitics is a fault only where its net has loads
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set lines [split $annotation \n]
  set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
  if {$first < 0} {
    fail "no parasitic annotation report: $annotation"
  }
  set loaded {}
  foreach line [lrange $lines [expr {$first + 1}] end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} break
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$::block findBTerm $name]
    } else {
      set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      fail "unknown driver $name in the parasitic annotation report"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics after extraction: [lrange $loaded 0 9]"
  }
}

# Slack and limits of every mode and corner, as a dict
# Each mode's SDC is read again here, after the parasitics: the port budgets
# take their reference register from the clock arrivals as they are when the
# SDC is read, and an SDC read before the SPEF set setup 5 ps off.
proc measure {} {
  set figures {}
  foreach mode $::modes {
    load_mode $mode
    foreach corner $::timed_corners {
      dict set figures $mode $corner [list \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    dict set figures $mode limits [list [sta::max_slew_violation_count] \
      [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  }
  return $figures
}

# Flat timing
# The bank views judge two kinds of path otherwise than flat timing does. The
# port budgets count from the mean clock arrival over the top's own registers,
# where flat timing counts the banks' registers too, some 200 ps behind the
# bank clock pins, so the top's input paths have about 11 ps less in flat
# timing. And the setup arcs at the bank inputs carry no derate and can fall
# far short of the bank's inner paths (130 ps at one address input). One
# session a mode and corner, with each bank as its routed netlist and
# parasitics, gives the slack at each end that the ECO sees. A bank input
# stands for the paths through it, read at the cell behind it.
set flat_template {
  set_thread_count @THREADS@
  source @KIT@
  foreach lib [concat $kit_cell_libs(@CORNER@) $kit_macro_libs] {
    read_liberty $lib
  }
  read_verilog @BANK_NETLIST@
  read_verilog @TOP_NETLIST@
  link_design lsq_top
  read_spef @TOP_SPEF@
  foreach bank [get_cells -filter "ref_name == lsq_bank" *] {
    read_spef -path [get_full_name $bank] @BANK_SPEF@
  }
  set ::env(SIGNOFF_MODE) @MODE@
  set ::clock_tree_built 1
  read_sdc @SDC@
  set_propagated_clock [all_clocks]
  set in [open @ENDS@]
  set names [split [string trim [read $in]] \n]
  close $in
  set out [open @RESULT@ w]
  puts $out [list worst [worst_slack -max] [worst_slack -min]]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      puts "FLAT ERROR no pin $name"
      exit 1
    }
    set pins $pin
    if {[get_property $pin is_hierarchical]} {
      set pins {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend pins $load
        }
      }
      if {![llength $pins]} {
        puts "FLAT ERROR no cell behind bank pin $name"
        exit 1
      }
    }
    set setup inf
    set hold inf
    foreach load $pins {
      foreach {side property} {setup slack_max hold slack_min} {
        set value [get_property $load $property]
        if {[string is double -strict $value]} {
          set $side [expr {min([set $side], $value)}]
        }
      }
    }
    puts $out [list $name $setup $hold]
  }
  close $out
  # Mean late clock arrival at the registers of the top and of each bank
  set means {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set group top
    regexp {^(u_bank\d)/} [get_full_name $pin] -> group
    dict lappend means $group [get_property $pin arrival_max_rise]
  }
  set out [open @RESULT@.clock w]
  dict for {group values} $means {
    puts $out [list $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  close $out
  puts "FLAT DONE"
}

# dict mode corner -> {worst setup hold} and mode corner ends -> {name {setup hold}}
proc flat_timing {label netlist spef} {
  set results {}
  foreach mode $::modes {
    foreach corner $::timed_corners {
      set stem [file join $::reports ${::eco_tag}_flat_${label}_${mode}_$corner]
      set script [string map [list @THREADS@ $::env(THREADS) @KIT@ [list [file join $::env(KIT_DIR) kit.tcl]] \
        @CORNER@ $corner @BANK_NETLIST@ [list $::bank_netlist] @TOP_NETLIST@ [list $netlist] \
        @TOP_SPEF@ [list $spef] @BANK_SPEF@ [list $::bank_spef] @MODE@ $mode @SDC@ [list $::sdc] \
        @ENDS@ [list $::end_file] @RESULT@ [list $stem.txt]] $::flat_template]
      set out [open $stem.tcl w]
      puts $out $script
      close $out
      file delete $stem.txt $stem.txt.clock
      if {[catch {exec [info nameofexecutable] -exit -no_init $stem.tcl > $stem.log 2>@1} message]
          || ![file exists $stem.txt]} {
        fail "flat timing of $mode at $corner failed, see $stem.log"
      }
      set in [open $stem.log]
      set log [read $in]
      close $in
      if {![regexp {FLAT DONE} $log]} {
        fail "flat timing of $mode at $corner did not finish, see $stem.log"
      }
      set in [open $stem.txt]
      set lines [split [string trim [read $in]] \n]
      close $in
      dict set results $mode $corner worst [lrange [lindex $lines 0] 1 2]
      set ends {}
      foreach line [lrange $lines 1 end] {
        dict set ends [lindex $line 0] [lrange $line 1 2]
      }
      dict set results $mode $corner ends $ends
      if {![file exists $stem.txt.clock]} {
        fail "flat timing of $mode at $corner wrote no clock arrivals, see $stem.log"
      }
      set in [open $stem.txt.clock]
      set means {}
      foreach line [split [string trim [read $in]] \n] {
        dict set means [lindex $line 0] [lindex $line 1]
      }
      close $in
      dict set results $mode $corner clock $means
    }
  }
  return $results
}

# Ends of the view: register and macro data pins, clock gate enables, outputs
proc timing_ends {} {
  set pins [concat [all_registers -data_pins] [get_pins -quiet -of_objects \
    [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"]]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach port [all_outputs] {
    lappend names [get_full_name $port]
  }
  return [lsort -unique $names]
}

# Cells and nets, to compare before and after
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
    dict set state [$net getName] [list [net_pins $net] $length]
  }
  return $state
}

proc obstruction_state {} {
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# Before
load_mode func
set spef_before [file join $build_dir $eco_input.spef]
extract_corners $spef_before
set netlist_before [file join $build_dir $eco_input.v]
write_verilog $netlist_before
set before [measure]
set cells_before [cell_state]
set nets_before [net_state]
set obstructions_before [obstruction_state]

set end_file [file join $reports ${eco_tag}_ends.txt]
set ends [timing_ends]
set out [open $end_file w]
puts $out [join $ends \n]
close $out
set flat_before [flat_timing before $netlist_before $spef_before]

# Flat margins
# At each end, the margin is the view's slack less the flat slack, taken over
# SS and FF. Only ends where flat timing finds less slack get one, and only
# within 50 ps of failing, because sign-off times the top through the views
# and a relaxed view would let it fail there. The margins go on the view's
# checks for the mode in force.
set margin_window 50.0
set margins {}
foreach mode $modes {
  load_mode $mode
  set mode_margins {}
  foreach name $ends {
    set flat_setup inf
    set flat_hold inf
    foreach corner $timed_corners {
      lassign [dict get $flat_before $mode $corner ends $name] setup hold
      set flat_setup [expr {min($flat_setup, $setup)}]
      set flat_hold [expr {min($flat_hold, $hold)}]
    }
    set pin [sta::find_pin $name]
    set margin_setup 0.0
    set margin_hold 0.0
    set view_setup [get_property $pin slack_max]
    set view_hold [get_property $pin slack_min]
    if {$flat_setup < $margin_window && [string is double -strict $view_setup] && $view_setup < 1e20} {
      set margin_setup [expr {max(0.0, $view_setup - $flat_setup)}]
    }
    if {$flat_hold < $margin_window && [string is double -strict $view_hold] && $view_hold < 1e20} {
      set margin_hold [expr {max(0.0, $view_hold - $flat_hold)}]
    }
    if {$margin_setup >= 0.1 || $margin_hold >= 0.1} {
      lappend mode_margins [list $name $margin_setup $margin_hold]
    }
  }
  dict set margins $mode $mode_margins
  puts "eco: [llength $mode_margins] flat margins in mode $mode"
}

proc apply_margins {mode} {
  set ::path_margins_applied -1
  run_hook path_margins [expr {$mode eq "" ? {} : [dict get $::margins $mode]}]
  if {$::path_margins_applied < 0} {
    fail "the flat margins could not be set"
  }
}

# Repair
# Shift comes first, because its 10 ns period would otherwise let hold repair
# take setup slack that func needs, and func last, so that its setup has the
# last word. Slew is repaired with scan_en free: each mode holds it constant,
# which hides the enable tree from the repair, but sign-off still limits its
# slew, and 5% is kept in hand below each limit. Hold repair gets a margin just under zero, which repairs every end that
# misses and pads no end for coupling, because sign-off does not time coupling
# and the padding is buffering against crosstalk.
unset_dont_use {SDFHx1_* SDFHx2_* SDFHx3_* SDFHx4_*}
unset_dont_use $kit_hold_cells
run_hook noise_cures off
global_route -start_incremental

# Port nets over the slew limit
# The port nets are kept from repair so that no load joins them, but a port
# buffer that the legalizer could only seat far from its pin leaves its net
# over the limit (run F15). Such a net is opened to the slew repair below.
load_mode func
unset_case_analysis [get_ports scan_en]
with_output_to_variable port_report {report_check_types -max_slew -violators -digits 1}
foreach line [split $port_report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getBTermCount] > 0} {
        $net setDoNotTouch 0
    }
}

# An input port whose buffer the legalizer seated far from the pin stays within
# the limit here but can pass it in sign-off's extraction (run W9: 71.1 ps on
# sta1_req_addr[16], whose buffer stood 35 um from the pin beside the clock
# root's cells). Every input port net above 90% of the limit gets a BUFx6f at
# its pin, which the legalization below seats.
set_max_transition [expr {0.9 * $::kit_max_slew_data}] [current_design]
with_output_to_variable port_report {report_check_types -max_slew -violators -digits 1}
set port_buffers 0
foreach line [split $port_report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getBTermCount] != 1 || [$net getSigType] eq "CLOCK"} continue
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "port_slew_[$bterm getName]"
    regsub -all {[\[\]]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    set load [lindex [$net getITerms] 0]
    $net setDoNotTouch 0
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $load connect $buffer_net
    $net setDoNotTouch 1
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "eco: $port_buffers input port nets got a buffer at the pin for slew"
load_mode func

# Clock slew
# Repair leaves clock nets alone, and a gated branch that spans the block can
# pass the clock slew limit once it is routed. The driver of each net within 5%
# of the limit is stepped up one size a round, for up to three rounds, ahead
# of the timing repair, which then sees the clock as it will be. ICGx8DC
# tops the gates' ladder. A twin placed among the far loads of a BUFx24 only
# made the wire in front of it long (run F18), so the split below keeps the
# twin beside its driver.
set clock_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_ladder {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set clock_inverter_ladder {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11
                           CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}

# The tree builder also drives clock nets from inverter pairs
proc clock_ladder_of {size} {
    foreach {prefix ladder} [list ICG $::gate_ladder CKINVDC $::clock_inverter_ladder INV $::inverter_ladder] {
        if {[string match $prefix* $size]} {
            return $ladder
        }
    }
    return $::clock_ladder
}
set gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
set clock_upsized {}
set clock_split {}

# A net whose driver is already a BUFx24 is split by side: a twin of the
# driver next to it, on the same input, takes the loads on one side of it,
# so each wire is about half as long. The driver in front, often the gate,
# gets one more load and steps up one size.
proc split_clock_net {driver net} {
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver || ![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set middle [expr {$axis == 1 ? [lindex $xs [expr {[llength $xs] / 2}]] : [lindex $ys [expr {[llength $ys] / 2}]]}]
    set side {}
    foreach load $loads {
        if {[lindex $load $axis] >= $middle} {
            lappend side [lindex $load 0]
        }
    }
    if {![llength $side] || [llength $side] == [llength $loads]} {
        return 0
    }
    set upstream [[$driver findITerm A] getNet]
    if {$upstream eq "NULL"} {
        return 0
    }
    foreach iterm [$upstream getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[$source isDoNotTouch]} continue
        if {[regexp {^((?:BUF|ICG)x[0-9a-zA-Z]+)(_ASAP7_75t_\w+)$} [[$source getMaster] getName] -> size suffix]} {
            set ladder [expr {[string match ICG* $size] ? $::gate_ladder : $::clock_ladder}]
            set step [lsearch -exact $ladder $size]
            if {$step >= 0 && $step < [llength $ladder] - 1} {
                $source swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
            }
        }
    }
    # A net split in the first round keeps its twin's names, so a second split
    # of it takes a numbered name.
    set suffix _side
    for {set copy 2} {[$::block findInst "[$driver getName]$suffix"] ne "NULL"
                       || [$::block findNet "[$net getName]$suffix"] ne "NULL"} {incr copy} {
        set suffix _side$copy
    }
    set twin [odb::dbInst_create $::block [$driver getMaster] "[$driver getName]$suffix"]
    set twin_net [odb::dbNet_create $::block "[$net getName]$suffix"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $upstream
    [$twin findITerm Y] connect $twin_net
    foreach iterm $side {
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation $driver_x $driver_y
    $twin setPlacementStatus PLACED
    return 1
}

foreach mode $modes {
    for {set round 1} {$round <= 3} {incr round} {
        load_mode $mode
        unset_case_analysis [get_ports scan_en]
        set_max_transition -clock_path [expr {0.95 * $::kit_max_slew_clock}] [all_clocks]
        with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}
        set stepped {}
        foreach line [split $slew_report \n] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $stepped [$driver getName]]} continue
                set master [[$driver getMaster] getName]
                if {![string match clkbuf_* [$driver getName]] && ![string match ICG* $master]} continue
                if {![regexp {^((?:BUF|ICG|CKINVDC|INV)x[0-9a-zA-Z]+)(_ASAP7_75t_\w+)$} $master -> size suffix]} continue
                set ladder [clock_ladder_of $size]
                set step [lsearch -exact $ladder $size]
                if {$step < 0} continue
                if {$step == [llength $ladder] - 1} {
                    if {[string match BUF* $size] && [split_clock_net $driver $net]} {
                        dict set stepped [$driver getName] 1
                        dict set clock_split [$driver getName] $master
                    }
                    continue
                }
                set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
                if {$bigger eq "NULL"} continue
                $driver swapMaster $bigger
                dict set stepped [$driver getName] 1
                if {![dict exists $clock_upsized [$driver getName]]} {
                    dict set clock_upsized [$driver getName] $master
                }
            }
        }
        if {![dict size $stepped]} break
    }
}
puts "eco: [dict size $clock_upsized] clock drivers stepped up and [dict size $clock_split] clock nets split for slew"

# Bank clock pins
# Each bank's chain is sized again so that its registers meet the top's on
# average in flat timing, as the routed wires have them (bank_clock.tcl). The
# bank's own tree scales otherwise than the top's between SS and FF, so the
# SS offset that a chain takes out is the one that leaves equal and opposite
# offsets at SS and FF.
source [file join [file dirname [info script]] bank_clock.tcl]
set bank_clock_suffix _$eco_tag
load_mode func
foreach corner {SS FF} {
    set means($corner) [dict get $flat_before func $corner clock]
    foreach group {top u_bank0 u_bank1 u_bank2 u_bank3} {
        if {![dict exists $means($corner) $group]} {
            fail "flat timing at $corner gave no clock arrivals for $group"
        }
    }
}
set scale [expr {[dict get $means(FF) top] / [dict get $means(SS) top]}]
set offsets {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set offset_ss [expr {[dict get $means(SS) $bank] - [dict get $means(SS) top]}]
    set offset_ff [expr {[dict get $means(FF) $bank] - [dict get $means(FF) top]}]
    puts [format "eco: %s registers %+.1f ps from the top's at SS and %+.1f ps at FF" $bank $offset_ss $offset_ff]
    dict set offsets $bank [expr {($offset_ss + $offset_ff) / (1 + $scale)}]
}
puts [format "eco: the top's registers at %.1f ps at SS and %.1f ps at FF on average in flat timing" \
    [dict get $means(SS) top] [dict get $means(FF) top]]
# The last round measures the offsets and leaves the chains as they are. No
# round follows it to repair what a new chain costs the paths into and out of
# the bank, and a chain changes in steps of one cell: in run W11 (W10 built
# again) the last round gave bank 2's chain a 17 ps cell for a 10 ps offset
# and flat setup at SS fell from +17.9 to +15.9 ps in the flow's timing, and
# in run X19 the last round's sizing took 7.8 ps of flat setup.
if {$eco_tag ne "eco"} {
    set bank_clock_result [bank_clock_retune $offsets]
} else {
    puts "eco: last round, the banks' chains are kept as the round before sized them"
}

# Clock nets that feed only tree cells keep the clock layers, as the route
# stage gives them. The rule does not stay with the database, so the nets that
# this stage reroutes lost it: in runs F20 and F23 three split or resized nets
# came back on M2 and M4.
set upper_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
                                  && [[$iterm getMTerm] getName] eq "CLK")} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend upper_clock_nets [$net getName]
    }
}
run_hook net_layers $kit_clock_layers($level) $upper_clock_nets

# Hold padding off the setup paths
# A port feeds its first registers, which may need hold padding, and long
# logic beside them. Hold repair put the padding on the shared stem of the
# late drn_ready input, where it sat on the top's worst setup paths (run H11:
# a 28 ps buffer behind the port buffer, +4.0 ps setup). The hold buffers on
# paths within 20 ps of failing setup come out here, and the hold repair below
# keeps 20 ps of setup slack where it pads again.
load_mode func
set stem_holds {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 20 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {[string match hold* $name] && $name ni $stem_holds} {
      lappend stem_holds $name
    }
  }
}
if {[llength $stem_holds]} {
  remove_buffers {*}$stem_holds
}
puts "eco: [llength $stem_holds] hold buffers taken off setup paths within 20 ps"

foreach mode {shift func_fresh func} {
  load_mode $mode
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_design -slew_margin 5} message]} {
    fail "slew repair in mode $mode failed: $message"
  }
  load_mode $mode
  apply_margins $mode
  if {[catch {
    repair_timing -setup -setup_margin 20
    repair_timing -hold -hold_margin -0.01 -setup_margin 20
  } message]} {
    fail "repair in mode $mode failed: $message"
  }
}
apply_margins ""

# Data slew left over
# Repair sizes new buffers by estimated wires, and a few nets that the router
# then leads round the register files stay over the limit (run H7: 75 and
# 85 ps at the bank, 96 and 102 ps on a chain of BUFx2 at the top). The cell
# that drives such a net steps up one size a round, for up to three rounds,
# on the extracted wires.
set data_ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set data_upsized {}
for {set round 1} {$round <= 3} {incr round} {
    load_mode func
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}
    set stepped {}
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set net [$db_pin getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $stepped [$driver getName]]} continue
            set master [[$driver getMaster] getName]
            if {![regexp {^((?:BUF|INV)x[0-9a-zA-Z]+)(_ASAP7_75t_\w+)$} $master -> size suffix]} {
                # A logic cell steps to its next drive strength
                if {[regexp {^(\w+?x)(p33|p5|p67|1|2|3)(_ASAP7_75t_\w+)$} $master -> base drive suffix]} {
                    set drives {p33 p5 p67 1 2 3 4}
                    foreach next [lrange $drives [expr {[lsearch -exact $drives $drive] + 1}] end] {
                        set bigger [[ord::get_db] findMaster $base$next$suffix]
                        if {$bigger ne "NULL"} {
                            $driver swapMaster $bigger
                            dict set stepped [$driver getName] 1
                            if {![dict exists $data_upsized [$driver getName]]} {
                                dict set data_upsized [$driver getName] $master
                            }
                            break
                        }
                    }
                }
                continue
            }
            foreach ladder $data_ladders {
                set step [lsearch -exact $ladder $size]
                if {$step < 0 || $step == [llength $ladder] - 1} continue
                set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
                if {$bigger eq "NULL"} continue
                $driver swapMaster $bigger
                dict set stepped [$driver getName] 1
                if {![dict exists $data_upsized [$driver getName]]} {
                    dict set data_upsized [$driver getName] $master
                }
            }
        }
    }
    if {![dict size $stepped]} break
}
puts "eco: [dict size $data_upsized] data drivers stepped up for slew"
if {[dict size $data_upsized]} {
    foreach mode {shift func_fresh func} {
        load_mode $mode
        apply_margins $mode
        if {[catch {repair_timing -hold -hold_margin -0.01} message]} {
            fail "hold repair in mode $mode after the slew steps failed: $message"
        }
    }
    apply_margins ""
}

# Legalization
# Only new and resized cells may move: every other cell is LOCKED around the
# placer and set back to PLACED after it. A clock driver stepped up for slew
# stays where the tree put it, and the cells under its wider outline move
# instead: left free, one such BUFx24 was seated 27 um from its loads and its
# far leaf reached 73.5 ps in sign-off (run W12).
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set kept_drivers {}
set made_room {}
dict for {name master} $clock_upsized {
  set driver [$block findInst $name]
  if {$driver eq "NULL" || [$driver getPlacementStatus] ne "PLACED"} continue
  set box [$driver getBBox]
  set under {}
  set blocked 0
  foreach inst [$block getInsts] {
    if {$inst eq $driver || ![overlaps $box [$inst getBBox]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      set blocked 1
      break
    }
    lappend under [$inst getName]
  }
  if {$blocked} continue
  lappend kept_drivers $driver
  foreach other $under {
    dict set made_room $other 1
  }
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict exists $made_room $name]} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach driver $kept_drivers {
  $driver setPlacementStatus LOCKED
  lappend locked $driver
}
puts "eco: [llength $kept_drivers] stepped-up clock drivers kept in place, [dict size $made_room] cells moved aside"
if {[catch {detailed_placement} message]} {
  fail "legalization failed: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
bank_clock_hold 1
if {[catch {check_placement} message]} {
  fail "placement check failed: $message"
}
global_connect

# Changes
set cells_after [cell_state]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {$old ne $state} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# Wires of the nets whose pins changed or moved
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [net_pins $net]} {
    lappend touched_nets $net
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved; wires of $destroyed nets destroyed"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}

if {[catch {global_route -end_incremental} message]} {
  fail "incremental global route failed: $message"
}

# Detailed route
# The router can stop with DRT-1231 on a pin that it finds no access to, on a
# net that the ECO did not touch. That net's wire is destroyed as well and the
# route is run again.
set drc_report [file join $reports ${eco_tag}_drc.rpt]
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {detailed_route -output_drc $drc_report} message]} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  if {![llength $pins] || $attempt == 3} {
    fail "detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "detailed route failed on pin $pin, which has no net: $message"
    }
    set net [$iterm getNet]
    lappend access_nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, their nets' wires destroyed, route again"
}
set violations [detailed_route_num_drvs]
set wiring_faults unchecked
run_hook wiring_check
# Wiring faults of the router's own making (a loop of M1 on a clock leaf net
# that the change did not touch, run X4) go the way of DRT-1231: the nets
# named are routed again. The router drew the same loop again there, so a
# second attempt also reroutes every net with a pin within 3 um of a fault,
# and a third does so within 6 um. Faults that name no net stop the ECO.
set fault_nets {}
for {set attempt 1} {$wiring_faults ne "0" && $attempt <= 3} {incr attempt} {
  if {$wiring_faults eq "unchecked" || ![llength $::wiring_fault_nets]} break
  set names $::wiring_fault_nets
  if {$attempt > 1} {
    set reach [expr {3 * ($attempt - 1) * [$block getDbUnitsPerMicron]}]
    foreach point $::wiring_fault_points {
      lassign $point name x y
      set x [expr {round($x * [$block getDbUnitsPerMicron])}]
      set y [expr {round($y * [$block getDbUnitsPerMicron])}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
          [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  set names [lsort -unique $names]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "wiring fault on $name, which is no net of the design"
    }
    lappend fault_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wiring faults on [llength $::wiring_fault_nets] nets, [llength $names] nets routed again (attempt $attempt)"
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report} message]} {
    fail "detailed route after the wiring faults failed: $message"
  }
  set violations [detailed_route_num_drvs]
  run_hook wiring_check
}
run_hook net_routing_report [file join $reports ${eco_tag}_net_routing.rpt]
check_antennas -report_file [file join $reports ${eco_tag}_antenna.rpt]

# After
set spef_after [file join $build_dir $eco_output.spef]
extract_corners $spef_after
set netlist_after [file join $build_dir $eco_output.v]
write_verilog $netlist_after
set after [measure]
set flat_after [flat_timing after $netlist_after $spef_after]
set nets_after [net_state]
set rerouted 0
dict for {name state} $nets_after {
  if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 1] != [lindex $state 1]} {
    incr rerouted
  }
}
set obstructions_kept [expr {[obstruction_state] eq $obstructions_before}]

# Report
set out [open $change_report w]
puts $out "$level ECO on $eco_input.odb with extracted parasitics, written to $eco_output.odb"
puts $out ""
if {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] == 0} {
  puts $out "Change: none. No cell was added, removed, resized or moved."
} else {
  puts $out "Change: [llength $added] cells added, [llength $removed] removed,\
    [llength $resized] resized, [llength $moved] moved."
}
puts $out "Nets left without wires by the change: $unrouted (destroyed here: $destroyed)"
puts $out "Nets rerouted for pin access (DRT-1231): [llength [lsort -unique $access_nets]]"
puts $out "Nets rerouted for wiring faults: [llength [lsort -unique $fault_nets]]"
puts $out "Nets whose routed length changed, new nets included: $rerouted"
puts $out "Router violations after detailed route: $violations"
puts $out "Wiring faults: $wiring_faults"
puts $out "Routing obstructions unchanged: [expr {$obstructions_kept ? "yes" : "no"}]\
  ([llength $obstructions_before])"
puts $out "Run time: [expr {[clock seconds] - $started}] s"

puts $out ""
puts $out "Slack in ps through the bank views, worst and total negative"
puts $out [format "%-11s %-6s %14s %14s %14s %14s %14s %14s %14s %14s" mode corner \
  "setup before" "after" "setup TNS bef" "after" "hold before" "after" "hold TNS bef" "after"]
foreach mode $modes {
  foreach corner $timed_corners {
    lassign [dict get $before $mode $corner] setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $after $mode $corner] setup_wns2 setup_tns2 hold_wns2 hold_tns2
    puts $out [format "%-11s %-6s %14.1f %14.1f %14.1f %14.1f %14.1f %14.1f %14.1f %14.1f" $mode $corner \
      $setup_wns $setup_wns2 $setup_tns $setup_tns2 $hold_wns $hold_wns2 $hold_tns $hold_tns2]
  }
}

puts $out ""
puts $out "Slack in ps timed flat through the banks' netlists, worst"
puts $out [format "%-11s %-6s %14s %14s %14s %14s" mode corner "setup before" "after" "hold before" "after"]
foreach mode $modes {
  foreach corner $timed_corners {
    lassign [dict get $flat_before $mode $corner worst] setup_wns hold_wns
    lassign [dict get $flat_after $mode $corner worst] setup_wns2 hold_wns2
    puts $out [format "%-11s %-6s %14.2f %14.2f %14.2f %14.2f" $mode $corner \
      $setup_wns $setup_wns2 $hold_wns $hold_wns2]
  }
}

puts $out ""
puts $out "Flat margins on the view's checks, in ps (ends within $margin_window ps of failing flat)"
puts $out [format "%-11s %6s %12s %12s" mode ends "worst setup" "worst hold"]
foreach mode $modes {
  set mode_margins [dict get $margins $mode]
  set worst_setup 0.0
  set worst_hold 0.0
  foreach item $mode_margins {
    set worst_setup [expr {max($worst_setup, [lindex $item 1])}]
    set worst_hold [expr {max($worst_hold, [lindex $item 2])}]
  }
  puts $out [format "%-11s %6d %12.2f %12.2f" $mode [llength $mode_margins] $worst_setup $worst_hold]
}
set largest [lrange [lsort -real -decreasing -index 1 [dict get $margins func]] 0 9]
if {[llength $largest]} {
  puts $out "Largest setup margins in func"
  foreach item $largest {
    puts $out [format "  %-48s %6.2f" [lindex $item 0] [lindex $item 1]]
  }
}

puts $out ""
puts $out "Limit violations (slew, capacitance, fanout)"
puts $out [format "%-11s %-16s %-16s" mode before after]
foreach mode $modes {
  puts $out [format "%-11s %-16s %-16s" $mode [join [dict get $before $mode limits] /] \
    [join [dict get $after $mode limits] /]]
}
foreach {title names} [list "Cells added" $added "Cells removed" $removed] {
  if {![llength $names]} continue
  puts $out "\n$title"
  foreach name [lsort $names] {
    set state [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : [dict get $cells_before $name]}]
    puts $out [format "  %-48s %s" $name [lindex $state 0]]
  }
}
if {[llength $resized]} {
  puts $out "\nCells resized"
  foreach name [lsort $resized] {
    puts $out [format "  %-48s %s -> %s" $name [lindex [dict get $cells_before $name] 0] \
      [lindex [dict get $cells_after $name] 0]]
  }
}
if {[llength $moved]} {
  puts $out "\nCells moved (um)"
  set dbu [$block getDbUnitsPerMicron]
  foreach name [lsort $moved] {
    lassign [dict get $cells_before $name] master x0 y0
    lassign [dict get $cells_after $name] master x1 y1
    puts $out [format "  %-48s %.3f" $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }
}
close $out
set in [open $change_report]
puts [read $in]
close $in

# Verdict
if {$violations > 0} {
  fail "$violations router violations left, see $drc_report"
}
if {$wiring_faults ne "0"} {
  fail "wiring faults after the route: $wiring_faults"
}
if {!$obstructions_kept} {
  fail "the routing obstructions changed"
}
run_hook noise_cures on
write_db [file join $build_dir $eco_output.odb]
