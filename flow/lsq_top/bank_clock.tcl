# Bank clock pins on the top's tree
#
# Left on the clock, the banks' pins were balanced by the views' clock tree
# paths, and the tree builder's reading of them moved by 34 ps between
# releases 1.2 and 1.3 while the views moved by 7 (runs R3 and R4). Each pin
# therefore goes on the built tree by a chain of its own from the root: delay
# cells at the root, then BUFx24 cells at most 75 um apart down the north
# channel and along the spine. The chain puts the bank's registers at the mean
# arrival of the top's, from the routed bank's own clock pin to register delay
# (lsq_bank_clock_SS.txt). Where even the fastest chains are later than the
# top's registers, the top's tree waits behind cells of its own at the root.
# Each ECO round sizes the chains again from flat timing.

# Delay cells, slowest first
set bank_clock_ladder {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set bank_clock_transport BUFx24
# Longest span that a transport cell drives, um
set bank_clock_step 75.0
# Name suffix of delay cells that a later stage adds
set bank_clock_suffix ""
# Sizes of the transport cell that drives the pin
set bank_clock_last_ladder {BUFx16f BUFx24}
# Tolerance of an arrival against its aim, ps
set bank_clock_tolerance 2.0

proc bank_clock_figure {path name} {
    set in [open $path]
    set text [read $in]
    close $in
    if {![regexp -line "^$name (\\S+)$" $text -> value]} {
        puts stderr "bank clock: no $name in $path"
        exit 1
    }
    return $value
}

proc bank_clock_master {size} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        puts stderr "bank clock: no cell ${size}_ASAP7_75t_R"
        exit 1
    }
    return $master
}

proc bank_clock_size {cell} {
    return [string map {_ASAP7_75t_R ""} [[$cell getMaster] getName]]
}

# Late arrival at a pin, ps (the slowest corner loaded)
proc bank_clock_late {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc bank_clock_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean late arrival at the top's own registers
proc bank_clock_top_mean {} {
    set late {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "lsq_bank"} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Take the banks' clock pins off their net; returns the banks
proc bank_clock_detach {} {
    set banks {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "lsq_bank"} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] eq "NULL"} {
            puts stderr "bank clock: [$inst getName]/clk is on no net"
            exit 1
        }
        $iterm disconnect
        lappend banks $inst
    }
    if {[llength $banks] != 4} {
        puts stderr "bank clock: [llength $banks] banks found, 4 expected"
        exit 1
    }
    puts "bank clock: the clock pins of [llength $banks] banks taken off clk"
    return $banks
}

# A new cell of the chain, from upstream to a new net; returns {cell net}
proc bank_clock_cell {name size upstream x y} {
    set cell [odb::dbInst_create $::block [bank_clock_master $size] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $upstream
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return [list $cell $net]
}

# Transport points from (x0, y0) down or up to y1, then across to x1: one at
# the start of each span of at most a step, the first at the start
proc bank_clock_points {x0 y0 x1 y1 step} {
    set dbu [$::block getDbUnitsPerMicron]
    set down [expr {abs($y1 - $y0)}]
    set length [expr {$down + abs($x1 - $x0)}]
    set spans [expr {max(1, int(ceil($length / ($step * $dbu))))}]
    set points {}
    for {set span 0} {$span < $spans} {incr span} {
        set along [expr {$length * $span / double($spans)}]
        if {$along <= $down} {
            lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
        } else {
            lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $down)}] $y1]
        }
    }
    return $points
}

# Number of transport cells of a chain
proc bank_clock_stages {bank_name} {
    set stages 0
    foreach inst [$::block getInsts] {
        if {[regexp "^${bank_name}_clock_(\\d+)$" [$inst getName]]} {
            incr stages
        }
    }
    return $stages
}

# The delay section of a chain: the cells in front of the first transport cell
proc bank_clock_delays {bank_name} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[regexp "^${bank_name}_clock_delay_(\\d+)(_\\w+)?$" [$inst getName]]} {
            lappend cells $inst
        }
    }
    return [lsort -command {apply {{a b} {
        regexp {_clock_delay_(\d+)} [$a getName] -> x
        regexp {_clock_delay_(\d+)} [$b getName] -> y
        expr {$x - $y}}}} $cells]
}

# One more delay cell in front of the first transport cell, at the root
proc bank_clock_add_delay {bank_name size} {
    set delays [bank_clock_delays $bank_name]
    set first [$::block findInst ${bank_name}_clock_1]
    set input [$first findITerm A]
    set upstream [$input getNet]
    lassign [$first getLocation] x y
    set number [expr {[llength $delays] + 1}]
    # A cell made again after one was taken out gets a new name
    set name ${bank_name}_clock_delay_$number$::bank_clock_suffix
    for {set copy 2} {[$::block findInst $name] ne "NULL"} {incr copy} {
        set name ${bank_name}_clock_delay_$number${::bank_clock_suffix}_$copy
    }
    lassign [bank_clock_cell $name $size $upstream $x $y] cell net
    set held [$first isDoNotTouch]
    $first setDoNotTouch 0
    $input disconnect
    $input connect $net
    $first setDoNotTouch $held
    return $cell
}

# Set a chain's delay section to count cells of one size, in front of the
# first transport cell, and the last transport cell, which drives the pin, to
# the given size. New cells stand on the first transport cell until the chain
# is legalized.
proc bank_clock_configure {bank_name count size last_size} {
    set last [$::block findInst ${bank_name}_clock_[bank_clock_stages $bank_name]]
    set delays [bank_clock_delays $bank_name]
    while {[llength $delays] > $count} {
        set cell [lindex $delays end]
        $cell setDoNotTouch 0
        set upstream [[$cell findITerm A] getNet]
        set net [[$cell findITerm Y] getNet]
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $upstream
            $inst setDoNotTouch $held
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set delays [lrange $delays 0 end-1]
    }
    while {[llength $delays] < $count} {
        lappend delays [bank_clock_add_delay $bank_name $size]
    }
    foreach cell $delays {
        if {[bank_clock_size $cell] ne $size} {
            bank_clock_swap $cell $size
        }
    }
    if {[bank_clock_size $last] ne $last_size} {
        bank_clock_swap $last $last_size
    }
}

# Resize a cell, dont_touch or not
proc bank_clock_swap {cell size} {
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [bank_clock_master $size]
    $cell setDoNotTouch $held
}

# The top's wait: count cells of one size between the root net and the top's
# own loads, which hang on clk_top_wait_net
proc bank_clock_wait {count size root_net rx ry} {
    set pad_net [$::block findNet clk_top_wait_net]
    set cells {}
    foreach inst [$::block getInsts] {
        if {[regexp {^clk_top_wait_\d+$} [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach cell $cells {
        set out [[$cell findITerm Y] getNet]
        [$cell findITerm A] disconnect
        [$cell findITerm Y] disconnect
        odb::dbInst_destroy $cell
        if {$out ne $pad_net} {
            odb::dbNet_destroy $out
        }
    }
    # The last cell drives the top's trunk, so it is a BUFx24 whatever the size
    set upstream $root_net
    for {set stage 1} {$stage <= $count} {incr stage} {
        set master [bank_clock_master [expr {$stage == $count ? $::bank_clock_transport : $size}]]
        set cell [odb::dbInst_create $::block $master clk_top_wait_$stage]
        [$cell findITerm A] connect $upstream
        if {$stage == $count} {
            set net $pad_net
        } else {
            set net [odb::dbNet_create $::block clk_top_wait_${stage}_net]
            $net setSigType CLOCK
        }
        [$cell findITerm Y] connect $net
        $cell setLocation [expr {round($rx)}] [expr {round($ry)}]
        $cell setPlacementStatus PLACED
        set upstream $net
    }
}

# Hang each detached bank clock pin on the built tree
# Each choice of cells is timed with placement parasitics, and the one that
# comes nearest its aim is kept: first the top's wait, against the latest bank
# with the fastest chain, then each bank's delay section, against the top's
# mean.
proc bank_clock_hang {banks delay_file} {
    set inside [bank_clock_figure $delay_file late_mean]

    # The root net: the one that the buffer on the clock port drives
    set port_net [[$::block findBTerm clk] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        puts stderr "bank clock: the clock port does not drive one root buffer"
        exit 1
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set top_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [bank_clock_center [$root findITerm Y]] rx ry

    set top_mean [bank_clock_top_mean]
    puts [format "bank clock: the top's tree alone, registers %.1f ps late on average" $top_mean]

    # Transport sections from the root net
    foreach bank $banks {
        set name [$bank getName]
        set pin [$bank findITerm clk]
        lassign [bank_clock_center $pin] px py
        set upstream $root_net
        set stage 0
        foreach point [bank_clock_points $rx $ry $px $py $::bank_clock_step] {
            incr stage
            lassign [bank_clock_cell ${name}_clock_$stage $::bank_clock_transport $upstream {*}$point] cell upstream
        }
        $pin connect $upstream
    }
    # The top's loads move behind the wait
    set pad_net [odb::dbNet_create $::block clk_top_wait_net]
    $pad_net setSigType CLOCK
    foreach iterm $top_loads {
        $iterm disconnect
        $iterm connect $pad_net
    }
    detailed_placement

    # The wait
    set best ""
    foreach count {1 2 3 4} {
        foreach size [expr {$count > 1 ? $::bank_clock_ladder : [list $::bank_clock_transport]}] {
            bank_clock_wait $count $size $root_net $rx $ry
            estimate_parasitics -placement
            set top_mean [bank_clock_top_mean]
            set latest 0
            foreach bank $banks {
                set latest [expr {max($latest, [bank_clock_late [$bank getName]/clk] + $inside)}]
            }
            # The top may wait a little longer than the latest bank, but not
            # less: a bank can be slowed in fine steps, not hurried
            set error [expr {$top_mean - $latest}]
            set cost [expr {$error < -$::bank_clock_tolerance ? 1000 - $error : abs($error)}]
            if {$best eq "" || $cost < [lindex $best 5]} {
                set best [list $error $count $size $top_mean $latest $cost]
            }
        }
    }
    lassign $best error count size top_mean latest cost
    bank_clock_wait $count $size $root_net $rx $ry
    puts [format "bank clock: the top's tree waits behind %d cells (%s and a BUFx24), registers %.1f ps late on average, latest bank %.1f ps" \
        $count $size $top_mean $latest]
    detailed_placement
    estimate_parasitics -placement
    set top_mean [bank_clock_top_mean]

    # Each bank's registers on the top's mean
    set aim [expr {$top_mean - $inside}]
    foreach bank $banks {
        set name [$bank getName]
        set best ""
        foreach count {0 1 2} {
            foreach size [expr {$count ? $::bank_clock_ladder : [list BUFx24]}] {
                foreach last_size $::bank_clock_last_ladder {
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
    }
    detailed_placement
    estimate_parasitics -placement
    foreach bank $banks {
        set name [$bank getName]
        puts [format "bank clock: %s clock pin %.1f ps against an aim of %.1f ps, delay cells %s, pin cell %s" $name \
            [bank_clock_late $name/clk] $aim [join [lmap cell [bank_clock_delays $name] {bank_clock_size $cell}] ,] \
            [bank_clock_size [$::block findInst ${name}_clock_[bank_clock_stages $name]]]]
    }
    foreach inst [$::block getInsts] {
        if {[regexp {^(u_bank\d_clock_|clk_top_wait_)} [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# After routing: size the delay sections again so that each bank's registers
# meet the top's on average in flat timing. offsets holds, for each bank, its
# registers' mean late arrival less the top's, at SS in func, from flat timing
# through the routed banks. A section may gain or lose one cell; a new cell's
# nets are timed without wires until the caller extracts again. Returns, for each bank, its offset and its pin's
# arrival before and after.
proc bank_clock_retune {offsets} {
    # The chain cells may move in the caller's legalization, which leaves
    # dont_touch cells where they stand; bank_clock_hold sets it again
    bank_clock_hold 0
    set result {}
    dict for {name offset} $offsets {
        set before [bank_clock_late $name/clk]
        set aim [expr {$before - $offset}]
        set held [llength [bank_clock_delays $name]]
        set best ""
        foreach count [list $held [expr {$held + 1}] [expr {$held - 1}]] {
            # Cells are added or taken out only where sizes cannot meet the aim
            if {$count < 0 || $count > 2 || ($best ne "" && abs([lindex $best 0]) <= $::bank_clock_tolerance + 1)} {
                continue
            }
            if {$count > $held && [lindex $best 0] > 0 || $count < $held && [lindex $best 0] < 0} {
                continue
            }
            foreach size [expr {$count ? $::bank_clock_ladder : [list BUFx24]}] {
                foreach last_size $::bank_clock_last_ladder {
                    bank_clock_configure $name $count $size $last_size
                    set error [expr {[bank_clock_late $name/clk] - $aim}]
                    if {$best eq "" || abs($error) < abs([lindex $best 0]) - 0.5} {
                        set best [list $error $count $size $last_size]
                    }
                }
            }
        }
        bank_clock_configure $name {*}[lrange $best 1 3]
        set after [bank_clock_late $name/clk]
        puts [format "bank clock: %s %+.1f ps to take out at SS, clock pin %.1f -> %.1f ps, delay cells %s" \
            $name $offset $before $after [join [lmap cell [bank_clock_delays $name] {bank_clock_size $cell}] ,]]
        lappend result [list $name $offset $before $after]
    }
    return $result
}

# dont_touch on every cell of the banks' chains and the top's wait
proc bank_clock_hold {held} {
    foreach inst [$::block getInsts] {
        if {[regexp {^(u_bank\d_clock_|clk_top_wait_)} [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
}
