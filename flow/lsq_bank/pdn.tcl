# Bank power grid and the top's M6 tracks

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 2_floorplan.odb]
read_sdc [file join $repo constraints lsq_bank.sdc]
set_layer_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, and VDD/VSS strap pairs on M5 and M6 every 5.376 um,
# 84 M6 tracks, so that the straps fall on the same tracks in every period of
# the reserved pattern below. The M6 straps are the bank's supply pins, where
# the top's M8/M9 mesh lands by stacked vias.
set strap_pitch 5.376
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# cross, so a via at each crossing is all they need.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Reserved M6 tracks
# Every third M6 track belongs to the top, which routes over the bank on M7
# with short M6 jogs. A routing blockage one wire wide covers each reserved
# track that the straps leave free, and the abstract leaves it open.
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_origin track_count track_step
set wire_half [expr {[$m6 getWidth] / 2}]
set clearance [expr {round(0.072 * $dbu)}]
set die [$block getDieArea]

set strap_bands {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6} {
                lappend strap_bands [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set reserved 0
set under_straps 0
for {set index 2} {$index < $track_count} {incr index 3} {
    set y [expr {$track_origin + $index * $track_step}]
    set low [expr {$y - $wire_half}]
    set high [expr {$y + $wire_half}]
    set blocked 0
    foreach band $strap_bands {
        lassign $band band_low band_high
        if {$high + $clearance > $band_low && $low - $clearance < $band_high} {
            set blocked 1
            break
        }
    }
    if {$blocked} {
        incr under_straps
        continue
    }
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
    incr reserved
}
puts "pdn: $reserved reserved M6 tracks blocked for the bank of $track_count, $under_straps more lie by the straps"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [file join $build_dir 3_pdn.odb]
