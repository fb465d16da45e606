# Synthesis of one level with gatesyn (env LEVEL, BUILD_DIR, KIT_DIR, THREADS, SYNTH_SOURCES)

set level $env(LEVEL)
set build_dir $env(BUILD_DIR)
source [file join $env(KIT_DIR) kit.tcl]
file mkdir $build_dir

if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

# Libraries
# Slow corner only, every threshold flavour. The register files come last because
# their Liberty is in ns and the first file read sets the units.
foreach lib $kit_cell_libs(SS) {
    read_liberty $lib
}
foreach lib $kit_macro_libs {
    read_liberty $lib
}

# Cells
set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# Wires
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
flow_source $kit_rc

# Sources
# The top sees the bank as a hardened block, given at layout by its own views.
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach setting $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
if {$level eq "lsq_top"} {
    read_rtl -top $level -blackbox lsq_bank {*}$parameters {*}$env(SYNTH_SOURCES)
} else {
    read_rtl -top $level {*}$parameters {*}$env(SYNTH_SOURCES)
}

# Registers
# Registers pair by name with the RTL and keep their polarity, so that sign-off's
# register checks and the equivalence job need no mapping. Scan swap later turns
# every DFFHQN into an SDFH.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Units stay apart as groups, with logic optimised across their borders, so the
# flat netlist names every cell after its unit for placement by query. The bank
# black box has no Liberty, so its pins are read as plain data: the check pins
# (ck_*) would otherwise be taken for clocks by their names.
if {$level eq "lsq_top"} {
    set_keep_hierarchy -all -across
    set_design_rules -plain_box_pins
}

# Constraints, functional mode
set env(SIGNOFF_MODE) func
# Before the clock tree the bank's SDC leaves out its input minimum delays
set ::clock_tree_built 0
read_sdc -read_dir /opt/signoff [file join constraints $level.sdc]

synthesize -stages [file join $build_dir synth_stages]

write_netlist -flat -paths [file join $build_dir 1_synth.v]
write_register_record -flat [file join $build_dir synth_registers.tsv]

# Reports
report_results > [file join $build_dir synth_results.txt]
report_estimate -path_count 4 > [file join $build_dir synth_estimate.txt]
report_checks -path_count 20 -format end > [file join $build_dir synth_endpoints.txt]
report_checks -path_count 5 > [file join $build_dir synth_paths.txt]
report_cell_usage -flat > [file join $build_dir synth_cells.txt]

# Cell counts
# Standard cells only: macros and the hardened bank count apart.
set total 0
set flops 0
set macros 0
set gates 0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(fakeregfile_|lsq_bank)} $master]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        error "synth.tcl: cell $master of [get_full_name $cell] is of no known flavour"
    }
    incr total
    incr by_vt($vt)
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[regexp {^ICG} $master]} {
        incr gates
    }
}
set share [expr {$total ? 100.0 * $by_vt(SL) / $total : 0.0}]
set counts [open [file join $build_dir synth_counts.txt] w]
puts $counts "level        $level"
puts $counts "cells        $total"
puts $counts "flops        $flops"
puts $counts "clock_gates  $gates"
puts $counts "macros       $macros"
puts $counts "lvt          $by_vt(L)"
puts $counts "rvt          $by_vt(R)"
puts $counts "slvt         $by_vt(SL)"
puts $counts [format "slvt_share   %.1f%%" $share]
puts $counts "worst_slack  [worst_slack]"
close $counts

if {$share > 28.0} {
    flow_warning "SLVT share [format %.1f $share]% is over the 28% limit"
}
