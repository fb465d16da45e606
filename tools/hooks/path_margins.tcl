# Setup and hold margins on the checks of given ends (laypnr's set_path_margin); sets ::path_margins_applied
# Each call replaces the margins of the call before: an end that it leaves out
# goes back to 0, and an empty list clears them all. The body runs as a lambda
# because hooks are sourced at global level, where the caller's names live.
apply {{margins} {
    if {![info exists ::path_margin_ends]} {
        set ::path_margin_ends {}
    }
    set given {}
    foreach item $margins {
        lassign $item name setup hold
        dict set given $name [list $setup $hold]
        if {$name ni $::path_margin_ends} {
            lappend ::path_margin_ends $name
        }
    }
    foreach name $::path_margin_ends {
        lassign [expr {[dict exists $given $name] ? [dict get $given $name] : {0 0}}] setup hold
        set end [sta::find_pin $name]
        set_path_margin -setup -to $end $setup
        set_path_margin -hold -to $end $hold
    }
    set ::path_margins_applied [dict size $given]
}} [lindex $::hook_args 0]
