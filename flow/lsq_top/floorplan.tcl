# Top level floorplan: two rows of banks around the spine, SDQ at the spine's west end

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_technology
read_verilog [file join $build_dir 1_synth.v]
link_design lsq_top
read_sdc [file join $repo constraints lsq_top.sdc]

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  lsort $names
}
proc edge {name side} {
  microns [[[[ord::get_db_block] findInst $name] getBBox] $side]
}

# Scan flops
# Swapped before the die is sized, so that the spine counts the scan flops.
source [file join $repo flow common scan_swap.tcl]

# Outline
# Two banks and the 10 um channel set the width, and the height is half of it.
# The spine takes what the two bank rows leave, and the bank is drawn 44.5 um
# wider than twice its height so that this is about 43.5 um, which the top's
# cells fill to about half (their rows less the SDQ columns).
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set bank_master [$db findMaster lsq_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set sram_master [$db findMaster fakeregfile_64x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set halo 2.0
set channel 10.0
set pin_column 12.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set die_width [snap_up [expr {2 * $bank_width + $channel + 2 * $halo}] [expr {8 * $site_width}]]
set sram_count [llength [instances_of fakeregfile_64x64]]
set row_width [expr {$die_width - $sram_count * ($sram_width + 2 * $halo)}]
set die_height [snap_up [expr {$die_width / 2.0}] [expr {2 * $row_height}]]
set spine [expr {$die_height - 2 * $bank_height - 4 * $halo}]
set spine_fill [expr {$cell_area / ($spine * $row_width)}]
puts [format "floorplan: spine rows %.1f%% filled by the top's cells" [expr {100 * $spine_fill}]]
if {$spine_fill > 0.56} {
  puts stderr "floorplan: the spine is too small for the top's cells; widen the bank's width offset"
  exit 1
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $kit_site
source $kit_tracks
set_layer_settings
puts [format "floorplan: %.0f um2 of cells, spine %.1f um, outline %.3f x %.3f um, ratio %.3f" \
  $cell_area $spine $die_width $die_height [expr {$die_width / $die_height}]]

# Banks
# North banks keep their pins on their south edge. The south banks are mirrored
# about the x axis, so that their pins face north, onto the spine, too. The
# macro placer moves each block by a few nm so that its pins meet the tracks.
set banks [instances_of lsq_bank]
if {[llength $banks] != 4} {
  error "floorplan: expected four lsq_bank instances, found [llength $banks]"
}
set west_x [snap $halo $site_width]
set east_x [snap [expr {$die_width - $halo - $bank_width}] $site_width]
# The router lands on the banks' M5 pins from M6 tracks. The rows are placed
# so that a track crosses the middle of the pins, because from a track nearer
# the pin's inner end the via's M5 end reaches into the bank's obstruction, and
# from one nearer the bank's edge it sticks out of the pin, which broke M5
# spacing to the obstruction at five pins of every bank.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]
set bank_pin [lindex [[lindex [[$bank_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_middle [expr {[microns [expr {[$bank_pin yMax] - [$bank_pin yMin]}]] / 2}]
set north_track [expr {$track_origin + $track_step *
  floor(($die_height - $halo - $bank_height + $pin_middle - $track_origin) / $track_step)}]
set north_y [format %.3f [expr {$north_track - $pin_middle}]]
set south_track [expr {$track_origin + $track_step *
  ceil(($halo + $bank_height - $pin_middle - $track_origin) / $track_step)}]
set south_y [format %.3f [expr {$south_track + $pin_middle - $bank_height}]]
foreach name $banks place [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
lassign $banks north_west north_east south_west
set channel_left [edge $north_west xMax]
set channel_right [edge $north_east xMin]
set spine_bottom [edge $south_west yMax]
set spine_top [edge $north_west yMin]
puts [format "floorplan: channel %.3f um, spine %.3f um between the bank rows" \
  [expr {$channel_right - $channel_left}] [expr {$spine_top - $spine_bottom}]]

# Store data queue
# The four copies stand side by side at the west end, pin edges west, each behind
# a 12 um column for its pipe registers and the hold buffers of its inputs. The
# drain copy stands first, nearest the drain port and under the extra straps.
set srams [instances_of fakeregfile_64x64]
set drain [lsearch -all -inline -glob $srams *drain*]
set srams [concat $drain [lsearch -all -inline -not -glob $srams *drain*]]
set sram_y [snap [expr {($spine_bottom + $spine_top - $sram_height) / 2}] $row_height]
set x $pin_column
foreach name $srams {
  place_macro -macro_name $name -location [list [snap $x $site_width] $sram_y] -orientation R0
  set x [expr {$x + $sram_width + $pin_column}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows and taps
tapcell -tapcell_master $kit_tap_cell -distance 20 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 4

# Channels
# Rows stay in the two channels for clock and repair buffers only.
foreach {bottom top} [list $spine_top $die_height 0 $spine_bottom] {
  create_blockage -soft -region [list $channel_left $bottom $channel_right $top]
}

# Pins
# The clock enters at the middle of the north edge above the channel, with reset
# and scan beside it. North and south ports reach the spine on M7 across the
# banks; west and east ports face the spine on M4 and M6.
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

proc port_names {patterns} {
  lsort -unique [lmap port [get_ports -quiet $patterns] { get_name $port }]
}
# The reset and scan pins reach 2 um over the banks on either side of the
# channel, because the M7 supply stripes (a rail every 2.7 um) leave the
# channel alone fewer slots than its 52 pins.
set channel_range [format "%.2f-%.2f" [expr {$channel_left - 2.0}] [expr {$channel_right + 2.0}]]
set side_range [format "%.2f-%.2f" [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]]
set_io_pin_constraint -region top:$channel_range -pin_names [port_names {rst_n scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:* \
  -pin_names [port_names {disp_* lsq_ready ld*_req_* sta*_req_* sta_ready}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {std_req_*}]
set_io_pin_constraint -region left:$side_range -pin_names [port_names {ld*_rsp_* rpl_* drn_*}]
set_io_pin_constraint -region right:$side_range -pin_names [port_names {cmt_* flush_* chk* apb_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M7} -corner_avoidance 2

write_db [file join $build_dir 2_floorplan.odb]
