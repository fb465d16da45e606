# Opens, dead ends, loops and joints of the routed design (laypnr's check_wiring -verbose).
# Sets ::wiring_faults to the count, ::wiring_fault_nets to the nets that the listing
# names and ::wiring_fault_points to {net x y} of each fault, in um; a listing line that
# names no net leaves both lists empty, so that a caller never mends only part of the
# faults.
set ::wiring_faults [tee -variable ::wiring_listing -quiet {check_wiring -verbose}]
puts -nonewline $::wiring_listing
set ::wiring_fault_nets {}
set ::wiring_fault_points {}
set ::wiring_unnamed 0
foreach ::wiring_line [split $::wiring_listing \n] {
    if {[regexp {^\[(INFO|WARNING)} $::wiring_line] || [string trim $::wiring_line] eq ""} {
        continue
    }
    if {[regexp {^\S.* (\S+) (?:M|V)[0-9]+ \((-?[0-9.]+), (-?[0-9.]+)\)\s*$} $::wiring_line \
            -> ::wiring_net ::wiring_x ::wiring_y]} {
        lappend ::wiring_fault_nets $::wiring_net
        lappend ::wiring_fault_points [list $::wiring_net $::wiring_x $::wiring_y]
    } else {
        incr ::wiring_unnamed
    }
}
set ::wiring_fault_nets [lsort -unique $::wiring_fault_nets]
if {$::wiring_unnamed > 0 || ($::wiring_faults > 0 && ![llength $::wiring_fault_nets])} {
    puts "hook wiring_check: $::wiring_unnamed listing lines name no net"
    set ::wiring_fault_nets {}
    set ::wiring_fault_points {}
}
