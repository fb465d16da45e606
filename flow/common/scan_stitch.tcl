# Scan chains by location, shared by both levels

# The caller sets scan_domains, a list of {clock chains first_port}: the scan
# flops of each clock are cut into that many chains, which take the scan ports
# from index first_port upward. The bank gives {{clk 4 0}}.

# Other caller settings
if {![info exists scan_in_port]} {
    set scan_in_port scan_in
}
if {![info exists scan_out_port]} {
    set scan_out_port scan_out
}
if {![info exists scan_max_length]} {
    set scan_max_length 1000
}
# Glob patterns of flops that must not end a chain, such as a synchronizer's first stage
if {![info exists scan_no_chain_end]} {
    set scan_no_chain_end {}
}
if {![info exists scan_chain_file]} {
    set scan_chain_file [file join $::env(BUILD_DIR) scan_chains.txt]
}

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

proc scan_fail {message} {
    puts stderr "scan_stitch: $message"
    exit 1
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a chain
# The chain climbs the west half of its flops in bands of ten rows and comes
# back down the east half, going back and forth across each band, so that both
# ends lie near the edge that holds the scan ports.
proc scan_order {flops} {
    set band [expr {round(2.7 * $::scan_dbu)}]
    set xs [lsort -integer [lmap flop $flops {lindex [scan_location $flop] 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach flop $flops {
        lassign [scan_location $flop] x y
        set row [expr {$y / $band}]
        if {$x < $split} {
            set key [expr {$row % 2 ? -$x : $x}]
            lappend up [list $row $key $flop]
        } else {
            set key [expr {$row % 2 ? $x : -$x}]
            lappend down [list [expr {-$row}] $key $flop]
        }
    }
    set path {}
    foreach half [list $up $down] {
        foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $half]] {
            lappend path [lindex $entry 2]
        }
    }

    # Flops behind one clock gate stay together
    # Their clock paths part only below the gate. Next to a flop of another
    # branch, the OCV derate on the uncommon clock path ate the hold margin of
    # the bare QN to SI link, and the shift pass put a hold buffer on most of
    # them. Groups follow the path in the order of their first flop.
    set groups [dict create]
    foreach flop $path {
        dict lappend groups [scan_clock_net $flop] $flop
    }
    set order {}
    dict for {net members} $groups {
        lappend order {*}$members
    }
    return $order
}

proc scan_clock_net {flop} {
    set term [$flop findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        scan_fail "flop [$flop getName] has no clock net"
    }
    return [[$term getNet] getName]
}

proc scan_must_not_end {flop} {
    foreach pattern $::scan_no_chain_end {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# Port net, made if the port drives or reads nothing yet
proc scan_port_net {name} {
    set term [$::scan_block findBTerm $name]
    if {$term eq "NULL"} {
        scan_fail "the design has no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "${name}_net"]
        $term connect $net
    }
    return $net
}

# Output net of a flop, made if QN drives nothing
proc scan_output_net {flop} {
    set term [$flop findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_qn"]
        $term connect $net
    }
    return $net
}

# Cells left driving nothing once a scan output port leaves its tie-off
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
    }
    set drivers {}
    foreach term [$net getITerms] {
        lappend drivers [$term getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set live 0
        foreach term [$inst getITerms] {
            set inst_net [$term getNet]
            if {$inst_net eq "NULL" || [$term isSpecial] || [[$term getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term isOutputSignal]} {
                set live 1
            } else {
                lappend inputs $inst_net
            }
        }
        if {!$live} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                scan_remove_dead $input
            }
        }
    }
}

# Scan flops by clock
if {![info exists scan_domains]} {
    scan_fail "scan_domains is not set"
}
set scan_flops {}
foreach inst [$scan_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
        lappend scan_flops [$inst getName]
    }
}
set scan_left [dict create]
foreach name $scan_flops {
    dict set scan_left $name 1
}

set chain_lines {}
foreach domain $scan_domains {
    lassign $domain clock_name chain_count first_port
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[dict exists $scan_left $name]} {
            lappend flops $inst
            dict unset scan_left $name
        }
    }
    set total [llength $flops]
    if {$total > $chain_count * $scan_max_length} {
        scan_fail "$total flops on $clock_name need more than $chain_count chains of $scan_max_length"
    }
    if {$total < $chain_count} {
        scan_fail "$total flops on $clock_name cannot fill $chain_count chains"
    }

    # Strips of equal count from west to east, one a chain
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [scan_location $flop] 0] $flop}]]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set strip [lmap entry [lrange $by_x $start [expr {$end - 1}]] {lindex $entry 1}]
        set start $end
        set order [scan_order $strip]
        set port_index [expr {$first_port + $chain}]

        # A flop that must not end the chain gives its place to the nearest one that may
        set last [expr {[llength $order] - 1}]
        if {[scan_must_not_end [lindex $order $last]]} {
            set position $last
            while {$position >= 0 && [scan_must_not_end [lindex $order $position]]} {
                incr position -1
            }
            if {$position < 0} {
                scan_fail "chain $port_index on $clock_name holds only flops of scan_no_chain_end"
            }
            set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
        }

        set previous [scan_port_net "$scan_in_port\[$port_index\]"]
        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
            lappend chain_lines "$port_index $position [string map {\\ {}} [$flop getName]]"
            incr position
        }

        # Scan output port: off its tie-off, onto the last flop
        set out_term [$scan_block findBTerm "$scan_out_port\[$port_index\]"]
        if {$out_term eq "NULL"} {
            scan_fail "the design has no port $scan_out_port\[$port_index\]"
        }
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            scan_remove_dead $old_net
        }
        $out_term connect $previous
        puts "scan_stitch: chain $port_index on $clock_name, [llength $order] flops"
    }
}

if {[dict size $scan_left] > 0} {
    scan_fail "[dict size $scan_left] scan flops are on no listed clock, such as [lindex [dict keys $scan_left] 0]"
}

file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
puts $out [join $chain_lines \n]
close $out
puts "scan_stitch: order written to $scan_chain_file"
