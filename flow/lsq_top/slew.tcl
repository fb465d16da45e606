# Top slew repair on the routed design: 7_eco into 7_slew
#
# Bank clock pins
# Each bank's clock pin takes 6 fF, nearly three times a BUFx24's input, and
# the last span of its chain (bank_clock.tcl), up to 75 um of M6 along the
# spine, cannot end on it without reaching the 40 ps clock limit at SS on
# sign-off's parasitics. Ending that span on a cell beside the pin is not
# enough, since the span's own wire sets most of its slew. One more cell of
# the chain goes in the spine row beside the bank, splitting the last span
# where the two parts' wire delays match, 45% of the span from the pin. The
# chain's delay section and the new cell's size are chosen again so that the
# pin's arrival stays where the ECO rounds put it, timed with placement
# estimates before and after.
#
# Slew left by the ECO
# Each ECO round repairs on the wires that it reads, and its own rerouting can
# then lead nets that it did not change the long way round: the global router
# makes room for the new cells' nets by moving the nets around them. No round
# follows the last one, so this stage repairs the slew limit misses that are
# left, on extracted wires. A pass steps up the driver of each clock net
# within 5% of the clock limit, as the ECO rounds do, repairs the data nets
# over the data limit (no margin, so that nets that meet it are not touched),
# seats the new and resized cells with every other cell held, routes the nets
# whose pins changed or moved, and extracts again. Passes go on until one finds
# no miss, three at most. Timing is not repaired here.

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $repo constraints lsq_top.sdc]
set modes {func func_fresh shift}

read_db [file join $build_dir 7_eco.odb]
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports
set report_file [file join $reports slew_changes.txt]
file delete $report_file

proc fail {message} {
  puts stderr "slew: $message"
  exit 1
}

proc load_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set_layer_settings
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::kit_extraction_rules
  write_spef $spef
  foreach corner $::kit_corners {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit in every mode, as the SDC sets the case analysis
# of each: dict pin -> {slew limit}. With a clock margin, clock pins count from
# that share of their limit.
proc misses {clock_margin} {
  set result {}
  foreach mode $::modes {
    load_mode $mode
    if {$clock_margin > 0} {
      set_max_transition -clock_path [expr {(1 - $clock_margin) * $::kit_max_slew_clock}] [all_clocks]
    }
    with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
        dict set result $pin [list $slew $limit]
      } elseif {[regexp {VIOLATED} $line]} {
        fail "slew report line not understood: $line"
      }
    }
  }
  return $result
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Clock drivers step up one size, as in the ECO rounds; a BUFx24 or the
# largest gate is reported and left
set clock_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
  {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
}
proc step_up {driver} {
  set master [[$driver getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> size suffix]} {
    return 0
  }
  foreach ladder $::clock_ladders {
    set step [lsearch -exact $ladder $size]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
      if {$bigger eq "NULL"} {
        return 0
      }
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $bigger
      $driver setDoNotTouch $held
      return 1
    }
  }
  return 0
}

# Clock nets above the leaves keep the clock layers, which the database does
# not hold, as in the route stage and the ECO rounds
proc upper_clock_nets {} {
  set names {}
  foreach net [$::block getNets] {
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
      lappend names [$net getName]
    }
  }
  return $names
}

# A change: begin_change before the edits, end_change after them. Only new
# and resized cells move, and the cells under the outline of a kept cell (a
# clock driver that stepped up, or a bank's pin cell seated by seat_beside),
# which itself stays. The nets whose pins changed or
# moved are routed again and the design extracted. Returns the counts of cells
# added, resized and moved and of nets routed again.
proc begin_change {} {
  set ::cells_before [cell_state]
  set ::nets_before {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
  run_hook noise_cures off
  global_route -start_incremental
}

proc end_change {kept} {
  set block $::block
  set locked {}
  set made_room {}
  foreach name $kept {
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getName] ne $name && [$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]
          && [overlaps $box [$inst getBBox]]} {
        dict set made_room [$inst getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$name in $kept} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
    if {![dict exists $::cells_before $name] || [dict exists $made_room $name]} continue
    if {[lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    fail "legalization failed: $message"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement} message]} {
    fail "placement check failed: $message"
  }
  global_connect

  set cells_after [cell_state]
  set added {}
  set resized {}
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $::cells_before $name]} {
      lappend added $name
    } elseif {[lindex [dict get $::cells_before $name] 0] ne [lindex $state 0]} {
      lappend resized $name
    } elseif {[dict get $::cells_before $name] ne $state} {
      lappend moved $name
    }
  }
  dict for {name state} $::cells_before {
    if {![dict exists $cells_after $name]} {
      lappend ::all_removed $name
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $::nets_before [$net getName]] || [dict get $::nets_before [$net getName]] ne [net_pins $net]} {
      dict set touched [$net getName] $net
    }
  }
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  run_hook net_layers $::kit_clock_layers($::level) [upper_clock_nets]
  if {[catch {global_route -end_incremental} message]} {
    fail "incremental global route failed: $message"
  }
  set drc_report [file join $::reports slew_drc.rpt]
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report} message]} {
    fail "detailed route failed: $message"
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations router violations left, see $drc_report"
  }
  set ::wiring_faults unchecked
  run_hook wiring_check
  if {$::wiring_faults ne "0"} {
    fail "wiring faults after the route: $::wiring_faults"
  }
  run_hook noise_cures on
  extract $::spef
  lappend ::all_added {*}$added
  lappend ::all_resized {*}$resized
  lappend ::all_moved {*}$moved
  return [list [llength $added] [llength $resized] [llength $moved] [dict size $touched]]
}

# Seat a bank's pin cell on the nearest row clear of the bank's halo, on the
# pin's side, as near x as a site allows whose cells can all make room (none
# fixed, held or a macro). The cell is then kept there by end_change, and the
# cells under it move aside, so that the legalizer does not take it down the
# row to the nearest gap. The halo is the floorplan's.
set bank_halo 2.0
proc seat_beside {cell bank px py x_aim} {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::bank_halo * $dbu)}]
  set bank_box [$bank getBBox]
  set north_of_bank [expr {$py > ([$bank_box yMin] + [$bank_box yMax]) / 2}]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$north_of_bank ? [$box yMin] >= [$bank_box yMax] + $halo : [$box yMax] <= [$bank_box yMin] - $halo} {
      if {[$box xMin] <= $x_aim - $width && [$box xMax] >= $x_aim + $width} {
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}] $row]
      }
    }
  }
  if {![llength $rows]} {
    fail "no row beside [$bank getName]'s clock pin"
  }
  set window [expr {round(20 * $dbu)}]
  set near {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {$inst ne $cell && [$ibox xMax] > $x_aim - $window && [$ibox xMin] < $x_aim + $window
        && [$ibox yMax] > $py - $window && [$ibox yMin] < $py + $window} {
      lappend near $inst
    }
  }
  set best ""
  foreach pick [lrange [lsort -real -index 0 $rows] 0 1] {
    set row [lindex $pick 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set y [$box yMin]
    set centre [expr {$origin + round(($x_aim - $width / 2.0 - $origin) / double($site)) * $site}]
    for {set step -24} {$step <= 24} {incr step} {
      set x [expr {$centre + $step * $site}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      set free 1
      set under 0
      foreach inst $near {
        set ibox [$inst getBBox]
        if {[$ibox xMin] >= $x + $width || [$ibox xMax] <= $x || [$ibox yMin] >= $y + $height || [$ibox yMax] <= $y} continue
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
          set free 0
          break
        }
        incr under
      }
      if {!$free} continue
      set cost [expr {abs($x + $width / 2.0 - $x_aim) + abs($y + $height / 2.0 - $py) + $under * $site}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    fail "no free site for [$bank getName]'s pin cell"
  }
  lassign $best cost x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [format "(%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set spef [file join $build_dir 7_slew.spef]
set all_added {}
set all_resized {}
set all_moved {}
set all_removed {}
set clock_margin 0.05
extract $spef
set initial [misses 0]

# Bank clock pins
source [file join [file dirname [info script]] bank_clock.tcl]
set bank_clock_suffix _slew
begin_change
bank_clock_hold 0
load_mode func
estimate_parasitics -placement
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
# The pin cell's distance from the pin, as a share of the last span: the two
# spans' wire delays match there, the pin taking nearly three times a BUFx24's
# input (the span's wire at about 0.19 fF/um on the spine)
set pin_share 0.45
set pin_rows {}
set pin_cells {}
foreach name $banks {
  set aim [bank_clock_late $name/clk]
  set pin [$block findITerm $name/clk]
  set upstream [$pin getNet]
  set before [bank_clock_size [$block findInst ${name}_clock_[bank_clock_stages $name]]]
  set stage [expr {[bank_clock_stages $name] + 1}]
  if {[$block findInst ${name}_clock_$stage] ne "NULL"} {
    fail "$name already has a cell ${name}_clock_$stage"
  }
  lassign [bank_clock_center $pin] px py
  set previous [$block findInst ${name}_clock_[bank_clock_stages $name]]
  lassign [bank_clock_center [$previous findITerm Y]] qx qy
  set span [expr {abs($qx - $px) + abs($qy - $py)}]
  set x_aim [expr {$px + ($qx > $px ? 1 : -1) * min(abs($qx - $px), $pin_share * $span)}]
  $pin disconnect
  lassign [bank_clock_cell ${name}_clock_$stage $bank_clock_transport $upstream $x_aim $py] cell net
  $pin connect $net
  seat_beside $cell [$pin getInst] $px $py $x_aim
  # The delay section and the new cell: the choice nearest the aim
  set best ""
  foreach count {0 1 2} {
    foreach size [expr {$count ? $bank_clock_ladder : [list BUFx24]}] {
      foreach last_size $bank_clock_last_ladder {
        bank_clock_configure $name $count $size $last_size
        estimate_parasitics -placement
        set error [expr {[bank_clock_late $name/clk] - $aim}]
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
          set best [list $error $count $size $last_size]
        }
      }
    }
  }
  bank_clock_configure $name {*}[lrange $best 1 3]
  set seat [seat_beside $cell [$pin getInst] $px $py $x_aim]
  lappend pin_cells [$cell getName]
  estimate_parasitics -placement
  set delays [join [lmap cell [bank_clock_delays $name] {bank_clock_size $cell}] ,]
  lappend pin_rows [list $name [format %.1f $aim] [format %.1f [bank_clock_late $name/clk]] \
    [expr {$delays eq "" ? "none" : $delays}] [lindex $best 3] $seat]
  puts [format "slew: %s clock pin %.1f ps aimed at %.1f ps with placement estimates, delay cells %s, pin cell %s" \
    $name [bank_clock_late $name/clk] $aim $delays [lindex $best 3]]
}
set pin_change [end_change $pin_cells]
bank_clock_hold 1
set after_pins [misses 0]

# Slew left by the ECO
set passes {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set found [misses $clock_margin]
  if {![dict size $found]} {
    break
  }
  begin_change
  # Clock nets: the driver steps up and stays where the tree put it
  set clock_stepped {}
  set clock_left 0
  dict for {name figures} $found {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [set net [$db_pin getNet]] eq "NULL"} {
      fail "clock pin $name is on no net"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $clock_stepped [$driver getName]]} continue
      if {[step_up $driver]} {
        dict set clock_stepped [$driver getName] 1
      } else {
        incr clock_left
      }
    }
  }
  # Data nets over the limit
  foreach mode {shift func_fresh func} {
    load_mode $mode
    unset_case_analysis [get_ports scan_en]
    if {[catch {repair_design -slew_margin 0} message]} {
      fail "slew repair in mode $mode failed: $message"
    }
  }
  set counts [end_change [dict keys $clock_stepped]]
  lappend passes [list $pass [dict size $found] {*}$counts [dict size $clock_stepped] $clock_left]
  puts "slew: pass $pass, [dict size $found] pins over, cells added, resized and moved,\
    nets routed again: $counts"
}
set final [misses 0]
set final_margin [misses $clock_margin]

set out [open $report_file w]
puts $out "lsq_top slew repair on 7_eco.odb with extracted parasitics, written to 7_slew.odb"
puts $out ""
puts $out "Bank clock pins: late arrival at SS in func with placement estimates, aim and after, ps"
puts $out [format "  %-8s %8s %8s %-20s %-8s %s" bank aim after "delay cells" "pin cell" "seated at, um"]
foreach row $pin_rows {
  puts $out [format "  %-8s %8s %8s %-20s %-8s %s" {*}$row]
}
puts $out "Their change: cells added, resized and moved, nets routed again: $pin_change"
puts $out ""
puts $out "Pins over a limit in any mode before: [dict size $initial]; after the bank pins' change:\
  [dict size $after_pins]; after: [dict size $final]"
puts $out "Clock pins within 5% of the clock limit after: [llength [lmap {pin figures} $final_margin {
  expr {[sta::is_clock [get_pins $pin]] ? $pin : [continue]}}]]"
puts $out ""
puts $out [format "%-5s %10s %7s %8s %6s %12s %14s %12s" pass "pins over" added resized moved "nets routed" "clock stepped" "clock left"]
foreach row $passes {
  puts $out [format "%-5s %10d %7d %8d %6d %12d %14d %12d" {*}$row]
}
foreach {title figures} [list "Before" $initial "After" $final] {
  puts $out "\n$title: pins over a limit, slew and limit in ps"
  dict for {pin values} $figures {
    puts $out [format "  %-48s %8.2f %8.2f" $pin {*}$values]
  }
}
foreach {title names} [list "Cells added" $all_added "Cells resized" $all_resized "Cells moved" $all_moved] {
  if {![llength $names]} continue
  puts $out "\n$title"
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    puts $out "  $name [expr {$inst eq "NULL" ? "(removed later)" : [[$inst getMaster] getName]}]"
  }
}
if {[llength $all_removed]} {
  puts $out "\nCells removed"
  foreach name [lsort -unique $all_removed] {
    puts $out "  $name"
  }
}
close $out
set in [open $report_file]
puts [read $in]
close $in

write_db [file join $build_dir 7_slew.odb]
write_verilog [file join $build_dir 7_slew.v]
