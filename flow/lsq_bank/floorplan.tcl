# Bank floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_technology
read_verilog [file join $build_dir 1_synth.v]
link_design lsq_bank
# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
read_sdc [file join $repo constraints lsq_bank.sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc standard_cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# Scan flops
# The flops are swapped before the die is sized, so the utilization counts
# the scan flops that will be placed.
source [file join $repo flow common scan_swap.tcl]

# Register files by query
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set tables {}
set filter ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {[string match -nocase *filter* $name]} {
        set filter $inst
    } elseif {[string match -nocase *table* $name]} {
        lappend tables $inst
    }
}
if {[llength $macros] != 3 || [llength $tables] != 2 || $filter eq ""} {
    puts stderr "floorplan: expected two table copies and a filter, found: [lmap m $macros {$m getName}]"
    exit 1
}
lassign $tables table_lane0 table_lane1
set macro_master [$filter getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Die size
# The placeable area is the core less the three macros with their halos, and the
# cells and taps fill 52% of it. The die keeps width = 2 * height + spine + 1 um so
# that two banks, the channel and the spine make a 2:1 outline. The top's own cells
# fill a 43.5 um spine to half its rows, so the offset is 44.5 um. With a core
# margin m, the core height h solves
# 2h^2 + (offset + 2m)h = placeable / 0.52 + halo area.
set utilization 0.52
set spine 43.5
set width_offset [expr {$spine + 1.0}]
set halo 2.0
set table_gap 10.0
set margin 1.08
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set cell_area [standard_cell_area]
set tap_master [[ord::get_db] findMaster $kit_tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set keepout_area [expr {3 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

# Taps close both ends of each row piece, and a row beside the macros has three
# pieces. Inside a row they stand 50 um apart, in a checkerboard of 25 um.
set macro_rows [expr {int(($macro_height + 2 * $halo) / $row_height)}]
set core_height 50.0
for {set pass 0} {$pass < 4} {incr pass} {
    set rows [expr {$core_height / $row_height}]
    set core_width [expr {2 * $core_height + $width_offset + 2 * $margin}]
    set taps [expr {int($rows * (2 + $core_width / 100.0) + 4 * $macro_rows)}]
    set placeable [expr {($cell_area + $taps * $tap_area) / $utilization}]
    set b [expr {$width_offset + 2 * $margin}]
    set core_height [expr {(-$b + sqrt($b * $b + 8 * ($placeable + $keepout_area))) / 4.0}]
}
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(round((2 * $die_height + $width_offset - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, taps about %d (%.1f um2), macros with halos %.1f um2" \
    $cell_area $taps [expr {$taps * $tap_area}] $keepout_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" \
    $die_width $die_height $core_width $core_height $rows]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $kit_site
source $kit_tracks

# M6 tracks through the pin middle
# The top places each bank with one of its own M6 tracks through the middle of
# the bank pins. With a bank track there too, and the same pitch, every bank
# M6 track falls on a top track in both orientations, the reserved ones
# included.
set pin_depth 0.24
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_columns [$m6_grid getGridPatternX 0]
set m6_step [lindex [$m6_grid getGridPatternY 0] 2]
set m6_origin [expr {round($pin_depth / 2.0 * $dbu) % $m6_step}]
set m6_count [expr {([[$block getDieArea] yMax] - $m6_origin - [$m6 getWidth] / 2) / $m6_step + 1}]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$m6_columns
$m6_grid addGridPatternY $m6_origin $m6_count $m6_step

# Track grids for snapping
proc track_grid {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Nearest track at or below a coordinate, in database units
proc snap_down {value grid} {
    lassign $grid origin step
    return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

# Macros
# The table copies stand at the north edge, mirrored about a 10 um gap centred
# on the die, with their pin edges facing the lookup logic in the gap. Both
# copies take the same write data, so each write net runs straight across the
# gap on M4. The filter stands at the east end with its pins facing west,
# toward the drain and check logic. Each macro and its halo end at the core
# edge, so that no short row is left between them.
# The M4 pins sit on a 0.144 um pitch from 0.048, so the macro origin goes on
# the M4 track pitch in y, rounded up so that the halo reaches the core edge,
# and the pin column on an M5 track in x.
set m4_grid [track_grid M4 y]
set m5_grid [track_grid M5 x]
set macro_width_dbu [$macro_master getWidth]
set macro_height_dbu [$macro_master getHeight]
set pin_center_dbu [expr {round(0.012 * $dbu)}]

set core [$block getCoreArea]
set macro_top [expr {[$core yMax] - round($halo * $dbu)}]
set m4_step [lindex $m4_grid 1]
set macro_y [expr {int(ceil(double($macro_top - $macro_height_dbu) / $m4_step)) * $m4_step}]
set mid [expr {round($die_width * $dbu / 2.0)}]
set half_gap [expr {round($table_gap * $dbu / 2.0)}]

# lane 0 copy west of the gap, mirrored so that its pins face east
set pin_x [snap_down [expr {$mid - $half_gap - $pin_center_dbu}] $m5_grid]
set lane0_x [expr {$pin_x + $pin_center_dbu - $macro_width_dbu}]
# lane 1 copy east of the gap, pins on its west edge
set pin_x [snap_down [expr {$mid + $half_gap + $pin_center_dbu}] $m5_grid]
if {$pin_x < $mid + $half_gap} {
    set pin_x [expr {$pin_x + [lindex $m5_grid 1]}]
}
set lane1_x [expr {$pin_x - $pin_center_dbu}]
# filter at the east end
set filter_right [expr {[$core xMax] - round($halo * $dbu)}]
set pin_x [snap_down [expr {$filter_right - $macro_width_dbu + $pin_center_dbu}] $m5_grid]
set filter_x [expr {$pin_x - $pin_center_dbu}]

foreach {inst x orient} [list $table_lane0 $lane0_x MY $table_lane1 $lane1_x R0 $filter $filter_x R0] {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$macro_y / double($dbu)}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient \
        [expr {$x / double($dbu)}] [expr {$macro_y / double($dbu)}]]
}

# Rows and taps
# The halo is cut out of the rows, so it is also the keep-out for cells. Taps
# also close every row end, the rows beside the macros included. At 25 um in a
# checkerboard, no cell is more than 12.5 um from a tap along either of its
# wells, against the 30 um rule.
tapcell \
    -distance 25 \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pins
# All pins are on the south edge, which faces the spine. The clock is at the
# middle with reset and scan beside it, the load ports on either side (lane 0
# west, lane 1 east), then store, drain and check toward the filter. Flush and
# clear go last, at the east end, where the top keeps its flush and clear
# registers.
set edge_margin 2.0
set mid_um [expr {$mid / double($dbu)}]
set clock_x [expr {[snap_down $mid $m5_grid] / double($dbu)}]

# The pins reach 0.24 um into the die, five M4 tracks, so that the bank's own
# wiring can leave each pin by a via inside it (see the M5 band below).
set_pin_length -ver_length $pin_depth
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

set test_ports [port_names {rst_n scan_en scan_in* scan_out*}]
set lane0_ports [port_names {lk0_*}]
set lane1_ports [port_names {lk1_*}]
set store_ports [port_names {st_*}]
set drain_ports [port_names {dr_*}]
set check_ports [port_names {ck_*}]
set clear_ports [port_names {clr_* flush_*}]
set grouped [concat clk $test_ports $lane0_ports $lane1_ports $store_ports $drain_ports $check_ports $clear_ports]
set loose {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $grouped} {
        lappend loose [get_full_name $port]
    }
}
if {[llength $loose]} {
    puts stderr "floorplan: ports in no pin group: $loose"
    exit 1
}

# Pin pitch
# The east half holds lane 1, store, drain, check and clear, so its pin count
# sets the pitch, between two and five M5 tracks (0.048 um).
set test_half 1.5
set east_count [expr {[llength $lane1_ports] + [llength $store_ports] + [llength $drain_ports] \
    + [llength $check_ports] + [llength $clear_ports]}]
set pitch [expr {($die_width / 2.0 - $test_half - $edge_margin) / $east_count}]
set pitch [expr {min(5, max(2, int($pitch / 0.048))) * 0.048}]
puts [format "floorplan: pin pitch %.3f um" $pitch]

set region_start [expr {$mid_um + $test_half}]
foreach ports [list $lane1_ports $store_ports $drain_ports $check_ports $clear_ports] {
    set region_end [expr {min($region_start + [llength $ports] * $pitch, $die_width - $edge_margin)}]
    set_io_pin_constraint -pin_names $ports \
        -region [format "bottom:%.3f-%.3f" $region_start $region_end]
    set region_start $region_end
}
set region_end [expr {$mid_um - $test_half}]
set region_start [expr {max($edge_margin, $region_end - [llength $lane0_ports] * $pitch)}]
set_io_pin_constraint -pin_names $lane0_ports -region [format "bottom:%.3f-%.3f" $region_start $region_end]
set_io_pin_constraint -pin_names $test_ports \
    -region [format "bottom:%.3f-%.3f" [expr {$mid_um - $test_half}] [expr {$mid_um + $test_half}]]

# Pins stand at least three M5 tracks apart: at two, the vias by which the
# bank leaves neighbouring pins broke the cut spacing.
place_pins -hor_layers M4 -ver_layers M5 \
    -min_distance 3 -min_distance_in_tracks \
    -exclude top:* -exclude left:* -exclude right:*

# Clear band on M5
# The top lands on each pin straight along M5, and the abstract turns the bank's
# M5 wires into obstructions. A wire that leaves a pin on M5, or one beside it,
# puts such an obstruction at the pin's end, inside the top's end-of-line
# keep-out. The first 0.4 um of the south edge is therefore kept free of M5
# apart from the pins, and the bank leaves its pins by V4 and M3.
# The blockage is one track wide on every M5 track: the router spaces a wider
# blockage from the pins as wide metal (0.072 um). On a pin's own track it
# starts 0.08 um past the pin's end, clear of the pin's end-of-line rule.
# abstract.tcl takes the blockage out of the view.
set band_depth [expr {round(($pin_depth + 0.16) * $dbu)}]
set cap_start [expr {round(($pin_depth + 0.08) * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_tracks {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m5 && [$box yMin] == 0} {
                lappend pin_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m5 getWidth] / 2}]
set die [$block getDieArea]
for {set index 0} {$index < $track_count} {incr index} {
    set x [expr {$track_origin + $index * $track_step}]
    if {$x - $half_width < [$die xMin] || $x + $half_width > [$die xMax]} {
        continue
    }
    set bottom [expr {$x in $pin_tracks ? $cap_start : 0}]
    odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $band_depth
}
puts "floorplan: M5 band [expr {$band_depth / double($dbu)}] um deep along the south edge, [llength $pin_tracks] pin tracks open"

# Utilization of the placeable area
set std_area [standard_cell_area]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: cells and taps %.1f um2 over %.1f um2 placeable, %.1f%%" \
    $std_area [expr {$core_area - $keepout_area}] [expr {100.0 * $std_area / ($core_area - $keepout_area)}]]

set_layer_settings

write_db [file join $build_dir 2_floorplan.odb]
write_def [file join $build_dir 2_floorplan.def]
