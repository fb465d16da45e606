# Kit, corners and layer settings shared by every layout stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join $::env(KIT_DIR) kit.tcl]

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Corners
# SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C) for hold, TT for power.
# The register files have one typical view, read at every corner.
define_corners {*}$kit_corners
foreach corner $kit_corners {
    foreach lib [concat $kit_cell_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Bank views at the top
if {$level eq "lsq_top"} {
    set bank_dir $::env(BANK_DIR)
    foreach corner $kit_corners {
        read_liberty -corner $corner [file join $bank_dir abstract lsq_bank_$corner.lib]
    }
}

set_dont_use $kit_dont_use

# Technology and cell views, for the stage that starts from the netlist
proc read_technology {} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
        read_lef $lef
    }
    if {$::level eq "lsq_top"} {
        read_lef [file join $::bank_dir abstract lsq_bank.lef]
    }
}

# Wires, layers and slew limits, once the design is loaded and the SDC read
# Clock layers bind only the nets above the leaf buffers. The slew limits repeat
# those of the SDC, so a stage that times without it still repairs to them.
proc set_layer_settings {} {
    source $::kit_rc
    set_routing_layers \
        -signal $::kit_signal_layers($::level) \
        -clock $::kit_clock_layers($::level)
    set_max_transition $::kit_max_slew_data [current_design]
    set clocks [all_clocks]
    if {[llength $clocks]} {
        set_max_transition -clock_path $::kit_max_slew_clock $clocks
    }
}

# Tool hooks
# Reports that only the present place-and-route tool gives live in tools/hooks,
# so that a change of tools touches that folder alone. The flow runs from the
# repository's root.
proc run_hook {name args} {
    set script [file join [pwd] tools hooks $name.tcl]
    if {![file exists $script]} {
        puts "hook $name: none for these tools, report not written"
        return
    }
    set ::hook_args $args
    uplevel #0 [list source $script]
}
