# Top level global placement, scan chains and the checks that stop the flow

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 3_pdn.odb]

set block [ord::get_db_block]
set failures {}

proc check_failed {message} {
  puts stderr "gplace: FAIL $message"
  lappend ::failures $message
}

# Constraints that match nothing
with_output_to_variable sdc_messages {
  read_sdc [file join $repo constraints lsq_top.sdc]
}
puts $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing)} $line]} {
    check_failed "constraint matches nothing: $line"
  }
}
set_layer_settings

# Macros
# Each block is fixed, inside the die, clear of the others, and has its signal
# pins on the tracks of their layer, or the router reaches them off grid.
proc on_tracks {block term} {
  set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  set box [$term getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  expr {($center - $origin) % $step == 0}
}
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    check_failed "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    check_failed "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    check_failed "macro $name is off the manufacturing grid at $x $y"
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {![on_tracks $block $term]} {
      check_failed "macro $name has pin [[$term getMTerm] getName] off its layer's tracks"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_failed "macros $name and [$other getName] overlap"
    }
  }
}

# Global placement
# A first pass without timing lets the pins follow the cells; the timed pass
# then places with the pins fixed. The timed pass keeps no buffers of its
# own: those it kept were 22,700 of the top's cells, where the repair after
# placement needed 13,500 for a better slack (run G1).
global_placement -skip_io -density 0.6
place_pins -hor_layers {M4 M6} -ver_layers {M7} -corner_avoidance 2
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# Scan chains
# The bank chains take scan_in[15:0] through the bank instances and are wired in
# the RTL. The top's core chains follow from scan_in[16], and the last port
# carries the APB chain.
set scan_ports [llength [get_ports {scan_in[*]}]]
set apb_chain [expr {$scan_ports - 1}]
set scan_domains [list [list clk [expr {$apb_chain - 16}] 16] [list apb_pclk 1 $apb_chain]]
set scan_no_chain_end {*first_stage*}
set scan_chain_file [file join $build_dir scan_chains.txt]
source [file join $repo flow common scan_stitch.tcl]

# Supplies
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      check_failed "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    check_failed "supply net $net_name: $message"
  }
}

# Unconstrained endpoints, once the chains are in
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
puts $setup_messages
if {[regexp {There (is|are) \d+ unconstrained endpoint} $setup_messages] ||
    [regexp {unclocked} $setup_messages]} {
  check_failed "unconstrained endpoints or unclocked registers, listed above"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db [file join $build_dir 4_gplace.odb]
write_def [file join $build_dir 4_gplace.def]
write_verilog [file join $build_dir 4_gplace.v]

if {[llength $failures]} {
  puts stderr "gplace: [llength $failures] checks failed"
  exit 1
}
puts "gplace: macro, supply and constraint checks passed"
