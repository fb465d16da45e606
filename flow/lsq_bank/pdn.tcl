# Bank power grid and the top's M6 tracks

source [file join [file dirname [info script]] .. common setup.tcl]
set repo [file normalize [file join [file dirname [info script]] .. ..]]

read_db [file join $build_dir 2_floorplan.odb]
# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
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
# Rails on M1 and M2, and VDD/VSS strap pairs on M6 every 5.376 um (84 M6
# tracks). The M6 straps are the bank's supply pins, where the top's grid lands.
# The M5 straps run at half that pitch: at 5.376 um the lane-0 table was crossed
# by a single VDD strap and dropped 0.52%, above the bank's 0.3% share.
set strap_pitch 5.376
set m5_strap_pitch 2.688
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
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
# A third of all M6 tracks belong to the top, which routes over the bank on M7
# with short M6 jogs. They are chosen evenly among the tracks that the straps
# leave free, so that the straps do not eat into the top's third. A routing
# blockage one wire wide covers each of them, and the abstract leaves it open.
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

set free_tracks {}
set under_straps 0
for {set index 0} {$index < $track_count} {incr index} {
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
    } else {
        lappend free_tracks $y
    }
}

set wanted [expr {($track_count + 2) / 3}]
set free_count [llength $free_tracks]
if {$wanted > $free_count} {
    puts stderr "pdn: $wanted M6 tracks must be reserved but the straps leave $free_count"
    exit 1
}
set reserved 0
for {set pick 0} {$pick < $wanted} {incr pick} {
    set y [lindex $free_tracks [expr {($pick * $free_count) / $wanted}]]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $wire_half}] [$die xMax] [expr {$y + $wire_half}]
    incr reserved
}
puts "pdn: $reserved of $track_count M6 tracks reserved for the top, $under_straps lie by the straps"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [file join $build_dir 3_pdn.odb]
