# Scan flop swap, shared by both levels

# Every plain rising-edge flop becomes the scan flop of the same drive and
# threshold voltage, with SE on the scan enable and SI left open for the stitch.
# SDFH has only QN, as DFFHQN has, so the logic keeps its polarity and the
# chains invert at every flop.

# Caller settings: the scan enable port, and glob patterns of flops that stay plain
if {![info exists scan_enable_port]} {
    set scan_enable_port scan_en
}
if {![info exists scan_keep_plain]} {
    set scan_keep_plain {}
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Flop to scan twin
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan_is_register {master_name} {
    return [regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master_name]
}

proc scan_kept_plain {name} {
    foreach pattern $::scan_keep_plain {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan enable net
set scan_enable_term [$scan_block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
    puts stderr "scan_swap: the design has no port $scan_enable_port"
    exit 1
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block $scan_enable_port]
    $scan_enable_term connect $scan_enable_net
}

# Swap
set swapped 0
set kept {}
set unmapped {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![scan_is_register $master_name] || [string match SDF* $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[scan_kept_plain $name]} {
        lappend kept $name
        continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq "" && [regexp {^(ASYNC_DFF|DFFASR)} $master_name]} {
        # No scan flop has an asynchronous clear, so reset synchronizers stay plain
        lappend kept $name
        continue
    }
    if {$twin_name eq ""} {
        lappend unmapped "$name ($master_name)"
        continue
    }
    set twin [$scan_db findMaster $twin_name]
    if {$twin eq "NULL"} {
        puts stderr "scan_swap: the kit has no $twin_name"
        exit 1
    }
    # The twin has two more pins, so odb cannot swap the master in place: the
    # flop is made again under its own name and takes over its nets.
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, [llength $kept] kept plain"
foreach name $kept {
    puts "scan_swap: kept plain $name"
}
if {[llength $unmapped]} {
    puts stderr "scan_swap: [llength $unmapped] registers have no scan twin:"
    foreach entry [lrange $unmapped 0 19] {
        puts stderr "  $entry"
    }
    exit 1
}
