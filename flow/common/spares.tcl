# Spare cell clusters
#
# Sourced once the clock tree stands, with spare_clusters (clusters in all),
# spare_control_clusters (the least over the control logic), spare_pitch (um
# between grid points) and spare_control (register name patterns of the
# control logic) set. Clusters stand on a regular grid over the standard
# cells, a cluster is added wherever a logic cell is still more than
# spare_reach um from one, and the rest go to the control logic by k-means
# over its registers, all of them clear of the clock ports. Gates and tie
# cells are kept from optimization. The flops are not, because a kept flop
# stops the tree builder.

set spare_mix {}
set in [open [file join [file dirname [info script]] spare_mix.txt]]
foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend spare_mix $line
}
close $in

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
# The rule allows 20 um from a logic cell to a cluster. 4 um of it are left
# for legalization and for the cells that later stages add.
set spare_reach 16.0

# Logic cells and control registers, by centre in um
set logic_x {}
set logic_y {}
set control_points {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    lappend logic_x $x
    lappend logic_y $y
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set name [$inst getName]
        foreach pattern $spare_control {
            if {[string match $pattern $name]} {
                lappend control_points [list $x $y]
                break
            }
        }
    }
}
set logic_count [llength $logic_x]
if {$logic_count == 0 || [llength $control_points] == 0} {
    puts stderr "spares: no logic cells ($logic_count) or no control registers ([llength $control_points])"
    exit 1
}

# Blocked areas: macros and the partitions at the top
set blocked {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [lmap side {xMin yMin xMax yMax} {expr {[$box $side] / double($spare_dbu)}}]
    }
}

# Clock entry
# No cluster stands within spare_clearance um of a clock port. In run W3 two
# bank clusters took the place beside the clk pin where the tree's root
# buffer had stood. The root moved 6 um up, its net passed the clock slew
# limit, and the ECO's splits of the root moved the launch of the register
# file reads 19 ps later.
set spare_clearance 16.0
set clock_pins {}
foreach bterm [$spare_block getBTerms] {
    if {[$bterm getName] ni {clk apb_pclk}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend clock_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
    }
}
if {![llength $clock_pins]} {
    puts stderr "spares: no clock port found"
    exit 1
}

# Register files
# Their pins face the channels beside them, where the hold buffers of their
# inputs and the logic of every read path sit, so no cluster stands within
# spare_halo um of one. The bank's two lookup register files face each other
# across 10 um, and a wider halo would leave the cells between them out of
# reach.
set spare_halo 3.0
set halos {}
foreach inst [$spare_block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend halos [list [expr {[$box xMin] / double($spare_dbu) - $spare_halo}] \
            [expr {[$box yMin] / double($spare_dbu) - $spare_halo}] \
            [expr {[$box xMax] / double($spare_dbu) + $spare_halo}] \
            [expr {[$box yMax] / double($spare_dbu) + $spare_halo}]]
    }
}
set core_box [$spare_block getCoreArea]
set core_um [lmap side {xMin yMin xMax yMax} {expr {[$core_box $side] / double($spare_dbu)}}]

proc spare_allowed {x y} {
    lassign $::core_um x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
    }
    foreach pin $::clock_pins {
        lassign $pin px py
        if {hypot($x - $px, $y - $py) < $::spare_clearance - 0.01} {
            return 0
        }
    }
    foreach box $::halos {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 0
        }
    }
    return 1
}

# The nearest allowed point, stepping out of a keep-out at most three times
proc spare_clear {x y} {
    set points [list [list $x $y]]
    for {set pass 0} {$pass < 3} {incr pass} {
        set valid {}
        set exits {}
        foreach point $points {
            lassign $point px py
            if {[spare_allowed $px $py]} {
                lappend valid $point
                continue
            }
            foreach pin $::clock_pins {
                lassign $pin cx cy
                set d [expr {hypot($px - $cx, $py - $cy)}]
                if {$d < $::spare_clearance} {
                    if {$d < 0.01} {
                        lappend exits [list $cx [expr {$cy + $::spare_clearance}]]
                    } else {
                        lappend exits [list [expr {$cx + ($px - $cx) / $d * $::spare_clearance}] \
                            [expr {$cy + ($py - $cy) / $d * $::spare_clearance}]]
                    }
                }
            }
            foreach box $::halos {
                lassign $box x1 y1 x2 y2
                if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
                    lappend exits [list [expr {$x1 - 0.1}] $py] [list [expr {$x2 + 0.1}] $py] \
                        [list $px [expr {$y1 - 0.1}]] [list $px [expr {$y2 + 0.1}]]
                }
            }
        }
        if {[llength $valid]} {
            break
        }
        set points $exits
    }
    if {![llength $valid]} {
        return [list $x $y]
    }
    set best 1e30
    foreach point $valid {
        lassign $point px py
        set d [expr {hypot($px - $x, $py - $y)}]
        if {$d < $best} {
            set best $d
            set chosen $point
        }
    }
    return $chosen
}

proc spare_nearest_logic {x y} {
    set best 1e30
    set best_index -1
    set index 0
    foreach lx $::logic_x ly $::logic_y {
        set d [expr {($lx - $x) * ($lx - $x) + ($ly - $y) * ($ly - $y)}]
        if {$d < $best} {
            set best $d
            set best_index $index
        }
        incr index
    }
    return [list [expr {sqrt($best)}] [lindex $::logic_x $best_index] [lindex $::logic_y $best_index]]
}

proc spare_blocked {x y} {
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - 1.0 && $x < $x2 + 1.0 && $y > $y1 - 1.0 && $y < $y2 + 1.0} {
            return 1
        }
    }
    return 0
}

# Regular grid over the logic
# The grid spans the largest run of rows and of columns, in 1 um bins, that
# hold at least a tenth of a typical bin's cells, with gaps no wider than a
# pitch, so that repeaters and port buffers in a channel or along an edge do
# not stretch it. The typical bin is the one that half the cells lie in bins
# at least as full as. A point with no logic within half a pitch is
# dropped; one over a macro moves to the nearest logic cell.
foreach axis {x y} {
    set bins [dict create]
    foreach value [set logic_$axis] {
        dict incr bins [expr {int($value)}]
    }
    set typical 0
    set seen 0
    foreach count [lsort -integer -decreasing [dict values $bins]] {
        incr seen $count
        if {2 * $seen >= $logic_count} {
            set typical $count
            break
        }
    }
    set dense {}
    dict for {bin count} $bins {
        if {$count * 10 >= $typical} {
            lappend dense $bin
        }
    }
    set best_cells 0
    set run_cells 0
    set run_low ""
    set previous ""
    foreach bin [lsort -integer $dense] {
        if {$previous ne "" && $bin - $previous > $spare_pitch} {
            set run_low ""
            set run_cells 0
        }
        if {$run_low eq ""} {
            set run_low $bin
        }
        incr run_cells [dict get $bins $bin]
        if {$run_cells > $best_cells} {
            set best_cells $run_cells
            set ${axis}_low $run_low
            set ${axis}_high [expr {$bin + 1}]
        }
        set previous $bin
    }
}
set columns [expr {max(1, int(ceil(($x_high - $x_low) / $spare_pitch)))}]
set rows [expr {max(1, int(ceil(($y_high - $y_low) / $spare_pitch)))}]
set x_step [expr {($x_high - $x_low) / $columns}]
set y_step [expr {($y_high - $y_low) / $rows}]
puts [format "spares: grid of %d x %d over x %.1f to %.1f um, y %.1f to %.1f um" \
    $columns $rows $x_low $x_high $y_low $y_high]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_low + ($column + 0.5) * $x_step}]
        set y [expr {$y_low + ($row + 0.5) * $y_step}]
        lassign [spare_nearest_logic $x $y] distance nx ny
        if {$distance > 0.5 * $spare_pitch} {
            continue
        }
        if {[spare_blocked $x $y]} {
            set x $nx
            set y $ny
        }
        lassign [spare_clear $x $y] x y
        lappend centres [list $x $y grid]
    }
}
set grid_count [llength $centres]

# Reach
# Cells still farther than spare_reach from a grid cluster get clusters of
# their own, each at the uncovered cell that covers most of the others.
set limit [expr {$spare_reach * $spare_reach}]
set uncovered {}
foreach lx $logic_x ly $logic_y {
    set covered 0
    foreach centre $centres {
        lassign $centre cx cy
        if {($lx - $cx) * ($lx - $cx) + ($ly - $cy) * ($ly - $cy) <= $limit} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend uncovered [list $lx $ly]
    }
}
while {[llength $uncovered]} {
    set best_count 0
    foreach candidate $uncovered {
        lassign [spare_clear {*}$candidate] cx cy
        set count 0
        foreach point $uncovered {
            lassign $point px py
            if {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy) <= $limit} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best [list $cx $cy]
        }
    }
    if {$best_count == 0} {
        puts stderr "spares: [llength $uncovered] cells cannot be reached outside the clock entry"
        exit 1
    }
    lassign $best cx cy
    lappend centres [list $cx $cy reach]
    set remaining {}
    foreach point $uncovered {
        lassign $point px py
        if {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy) > $limit} {
            lappend remaining $point
        }
    }
    set uncovered $remaining
}

# Control logic
# K-means over the control registers, started from registers spread evenly
# in x, then each centre moved onto its nearest register.
set extra [expr {max($spare_clusters - [llength $centres], $spare_control_clusters)}]
if {$extra > 0} {
    set sorted [lsort -real -index 0 $control_points]
    set means {}
    for {set i 0} {$i < $extra} {incr i} {
        lappend means [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $extra)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set sums {}
        foreach mean $means {
            lappend sums {0.0 0.0 0}
        }
        foreach point $control_points {
            lassign $point px py
            set best 1e30
            set best_index 0
            set index 0
            foreach mean $means {
                lassign $mean mx my
                set d [expr {($px - $mx) * ($px - $mx) + ($py - $my) * ($py - $my)}]
                if {$d < $best} {
                    set best $d
                    set best_index $index
                }
                incr index
            }
            lassign [lindex $sums $best_index] sx sy count
            lset sums $best_index [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$count + 1}]]
        }
        set moved {}
        foreach mean $means sum $sums {
            lassign $sum sx sy count
            if {$count} {
                lappend moved [list [expr {$sx / $count}] [expr {$sy / $count}]]
            } else {
                lappend moved $mean
            }
        }
        set means $moved
    }
    foreach mean $means {
        lassign $mean mx my
        set best 1e30
        foreach point $control_points {
            lassign $point px py
            set d [expr {($px - $mx) * ($px - $mx) + ($py - $my) * ($py - $my)}]
            if {$d < $best} {
                set best $d
                set snapped [list $px $py]
            }
        }
        lappend centres [list {*}[spare_clear {*}$snapped] control]
    }
}

# Rows by their origin, for orientation
set row_list {}
foreach row [$spare_block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend row_list [list $row_y [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set row_list [lsort -integer -index 0 -unique $row_list]
set core [$spare_block getCoreArea]

# Cells
# Each cluster is laid out in three rows around its centre, and the legalizer
# takes it from there.
set tech_db [ord::get_db]
set cluster 0
set counts [dict create grid 0 control 0 reach 0]
foreach centre $centres {
    incr cluster
    lassign $centre cx cy origin
    dict incr counts $origin
    set tag [format spare_c%02d $cluster]
    set low [odb::dbNet_create $spare_block ${tag}_lo]
    set high [odb::dbNet_create $spare_block ${tag}_hi]

    set members {}
    foreach entry $spare_mix {
        lassign $entry kind cell count
        set master [$tech_db findMaster $cell]
        if {$master eq "NULL"} {
            puts stderr "spares: no cell $cell"
            exit 1
        }
        for {set i 1} {$i <= $count} {incr i} {
            set name [expr {$kind in {tielo tiehi} ? "${tag}_$kind" : "${tag}_${kind}_$i"}]
            lappend members [list [odb::dbInst_create $spare_block $master $name] $kind]
        }
    }

    # Tie cells in the middle of the cluster
    set ties [lrange $members end-1 end]
    set others [lrange $members 0 end-2]
    set half [expr {[llength $others] / 2}]
    set members [concat [lrange $others 0 $half-1] $ties [lrange $others $half end]]

    set width 0
    foreach member $members {
        incr width [[[lindex $member 0] getMaster] getWidth]
    }
    lassign [lindex $row_list 0] - - site_width site_height
    set row_width [expr {int(ceil($width / 3.0 / $site_width)) * $site_width}]
    set x0 [expr {int(round($cx * $spare_dbu - $row_width / 2.0) / $site_width) * $site_width}]
    set y0 [expr {int(round($cy * $spare_dbu) / $site_height - 1) * $site_height}]
    set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $row_width))}]
    set y0 [expr {max([$core yMin], min($y0, [$core yMax] - 3 * $site_height))}]
    set x $x0
    set y $y0
    foreach member $members {
        lassign $member inst kind
        set master [$inst getMaster]
        if {$x + [$master getWidth] > $x0 + $row_width + $site_width} {
            set x $x0
            incr y $site_height
        }
        set orient R0
        foreach row $row_list {
            if {[lindex $row 0] == $y} {
                set orient [lindex $row 1]
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]

        # Ties
        # Inputs low, the clear and preset of the reset flop high. Outputs
        # stay open.
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind eq "tielo"} {
                    $term connect $low
                } elseif {$kind eq "tiehi"} {
                    $term connect $high
                }
                continue
            }
            if {$pin in {SETN RESETN}} {
                $term connect $high
            } else {
                $term connect $low
            }
        }
        if {![regexp {^(SDF|DFF)} [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# Legalization
# Cells more than 6 um from every cluster's place are held, so that nothing
# else moves. Closer in, logic cells may move aside, or a cluster was strewn
# over 20 um or more and its cells lay far from the logic they serve (runs W4
# and W5). Port buffers and clock cells are held everywhere: a top input
# buffer moved aside in the north channel left its kept port net at 71 ps of
# slew in sign-off (run W4). The spares are fixed
# afterwards, so that the later stages build around the clusters instead of
# scattering them.

set held {}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_c* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    set near 0
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($x - $cx) < 6.0 && abs($y - $cy) < 6.0} {
            set near 1
            break
        }
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
            ([$net getBTermCount] > 0 || [$net getSigType] eq "CLOCK")} {
            set near 0
            break
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

# Distant ties
# Where the legalizer spread a cluster along a crowded channel, a tie net ran
# tens of um, and sign-off found 80 ps of slew on a spare input (run W3). A
# spare more than spare_tie_reach um from its tie cell is tied to a new tie
# cell beside it, spare_cNN_tielo_KIND_I or spare_cNN_tiehi_KIND_I on net
# spare_cNN_lo_KIND_I or spare_cNN_hi_KIND_I, which other distant spares of
# the cluster within the same reach share.
set spare_tie_reach 6.0
set tie_reach [expr {round($spare_tie_reach * $spare_dbu)}]
set extra_ties 0
foreach net [$spare_block getNets] {
    if {![regexp {^(spare_c\d+)_(lo|hi)$} [$net getName] -> tag side]} {
        continue
    }
    set tie_kind [expr {$side eq "lo" ? "tielo" : "tiehi"}]
    set tie_inst [$spare_block findInst ${tag}_$tie_kind]
    lassign [$tie_inst getLocation] tie_x tie_y
    set far {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$inst eq $tie_inst} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $tie_x) + abs($y - $tie_y) > $tie_reach} {
            dict lappend far [$inst getName] $term
        }
    }
    set new_ties {}
    dict for {name terms} $far {
        set inst [$spare_block findInst $name]
        lassign [$inst getLocation] x y
        set tie_net ""
        foreach entry $new_ties {
            lassign $entry other_x other_y other_net
            if {abs($x - $other_x) + abs($y - $other_y) <= $tie_reach} {
                set tie_net $other_net
                break
            }
        }
        if {$tie_net eq ""} {
            incr extra_ties
            set suffix [regsub {^spare_c\d+_} $name ""]
            set tie [odb::dbInst_create $spare_block [$tie_inst getMaster] ${tag}_${tie_kind}_$suffix]
            set tie_net [odb::dbNet_create $spare_block ${tag}_${side}_$suffix]
            $tie setOrient [$inst getOrient]
            $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            $tie setPlacementStatus PLACED
            foreach term [$tie getITerms] {
                if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
                    $term connect $tie_net
                }
            }
            $tie setDoNotTouch 1
            lappend new_ties [list $x $y $tie_net]
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $tie_net setDoNotTouch 0
        foreach term $terms {
            $term disconnect
            $term connect $tie_net
        }
        $inst setDoNotTouch $kept
        $net setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
}
if {$extra_ties} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$spare_block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

set spare_cells 0
foreach entry $spare_mix {
    incr spare_cells [lindex $entry 2]
}
set spare_total [expr {$cluster * $spare_cells}]
puts [format "spares: %d clusters (%d on the grid, %d for reach, %d over control logic), %d cells and %d tie cells for distant spares, %d logic cells" \
    $cluster [dict get $counts grid] [dict get $counts reach] [dict get $counts control] $spare_total $extra_ties $logic_count]
