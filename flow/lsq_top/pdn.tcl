# Top level power grid: M8/M9 mesh fed from bumps, down to the banks' M6 straps and the spine's rails

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir 2_floorplan.odb]

set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# VDD bumps sit on a 40 um grid and VSS bumps on the same grid moved 20 um in x
# and y. Each pad is 16 um wide and feeds the M9 straps under it. The grid is
# centred on the block, so that both rails have a column within 40 um of the
# west and of the east edge, and a row near each bank row.
set bump_pitch 40.0
set pad_size 16.0
proc first_bump {extent pitch pad} {
  set count [expr {int(floor(($extent - $pad) / $pitch)) + 1}]
  expr {round(($extent - $pitch * ($count - 1)) / 2 * 1000) / 1000.0}
}
set first_x [first_bump $die_width [expr {$bump_pitch / 2}] $pad_size]
set first_y [first_bump $die_height [expr {$bump_pitch / 2}] $pad_size]
set bump_origin(VDD) [list $first_x $first_y]
set bump_origin(VSS) [list [expr {$first_x + $bump_pitch / 2}] [expr {$first_y + $bump_pitch / 2}]]
set bumps {}
foreach net {VDD VSS} {
  lassign $bump_origin($net) x0 y0
  for {set x $x0} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend bumps [list $net $x $y]
    }
  }
}

# Straps
# M8 and M9 straps are 1.6 um wide and 4 um apart at the least, since the grid
# generator drops wide straps that stand closer. Four M9 straps run under each
# column of pads. M9 carries no signals, and with two a column the east banks'
# VSS current crossed 12 um of M8 to reach one.
set wide 1.6

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
# M7 runs over the banks as well. Both M6 and M8 are horizontal, so the M7
# stripes are what join the top's M8 to the banks' M6 straps, at every crossing.
# The bank's straps are only 0.288 um wide, so a stripe of each rail comes
# every 5.4 um. Keep the offset at 2.0 um: with the stripes 1.6 um further
# east the router left 165 markers at the bank pins instead of about 30.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -extend_to_boundary
# M8 carries no signals, so both sets run over the whole die, which puts a
# strap of each rail every 8 um over the banks as well as over the spine.
set m8_pitch 16.0
set m8_spacing [expr {$m8_pitch / 2 - $wide}]
foreach offset {1.0 5.0} {
  add_pdn_stripe -grid top -layer M8 -width $wide -spacing $m8_spacing -pitch $m8_pitch -offset $offset \
    -extend_to_boundary
}

set m9_spacing [expr {$bump_pitch / 2 - $wide}]
set m9_first [lindex $bump_origin(VDD) 0]
foreach offset {-6.0 -2.0 2.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width $wide -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$m9_first + $offset}] -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# The bank's M6 straps are its supply pins, and M7 lands on them. The top's own
# M5 and M6 keep 2 um from the banks: where a top M6 strap reached into a bank,
# its via to M7 and the bank's via array stood on one crossing, and their cuts
# broke V6 spacing.
define_pdn_grid -name bank -macro -cells lsq_bank -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Store data queue
# Each SRAM gets M5 straps at a fine pitch across its M4 supply pins.
define_pdn_grid -name sdq -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sdq -layer M5 -width 0.504 -spacing 0.576 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sdq -layers {M4 M5}
add_pdn_connect -grid sdq -layers {M5 M6}

# The grid generator's repair of short rail segments in the channels ignores
# the halo, so M5 and M6 are blocked over the banks while the grid is built.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsq_bank"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

check_power_grid -net VDD
check_power_grid -net VSS

# Layer resistance
# The kit's setup gives M8 and M9 the resistance of the extraction rules, which
# the platform leaves at zero (IR analysis stops at PSM-0021 without it). The
# values are kept in the database.
set_layer_settings

# Feed points for sign-off
# Every M9 strap under a pad gets four points within the pad, for the [power]
# sources of the sign-off configuration.
set m9_straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend m9_straps [list $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}
set fragment [list \
  "# Bump feed points of lsq_top (layer, x and y in um), written by flow/lsq_top/pdn.tcl" \
  "\[power.sources\]"]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net ne $net} continue
    foreach strap $m9_straps {
      lassign $strap strap_net x low high
      if {$strap_net ne $net || abs($x - $bump_x) > $pad_size / 2} continue
      foreach dy {-6 -2 2 6} {
        set y [expr {$bump_y + $dy}]
        if {$y > $low && $y < $high} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
      }
    }
  }
  lappend fragment "$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $points] feed points"
}
set sources [open [file join $build_dir bumps.toml] w]
puts $sources [join $fragment \n]
close $sources
puts "pdn: feed points for the sign-off configuration, as written to bumps.toml:"
puts [join $fragment \n]

write_db [file join $build_dir 3_pdn.odb]
