# Store-address bank partition (lsq_bank), times in ps and loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func func_fresh shift}} {
    error "lsq_bank.sdc: unknown mode $mode"
}

# The numbers below are ps and fF, the units of the cell Liberty. The timer
# warns here if it runs in other units.
set_units -time ps -capacitance fF

# Core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
# OCV is 5% on every cell and net. The end-of-life derate adds 4% to late cell
# delays in func and shift (1.05 * 1.04 = 1.092); func_fresh times the new part.
if {$mode eq "func_fresh"} {
    set late_cell 1.05
} else {
    set late_cell 1.092
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $late_cell
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays take a further
# 10% each way on top of the cell derate.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] $register_files
set_timing_derate -late -cell_delay [expr {$late_cell * 1.10}] $register_files

# Transition limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [get_clocks clk]

# Scan enable
# Held off in the functional modes and on in shift, so each mode times only the
# flop inputs that it uses. The clock gates take scan_en on SE.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# The abstract's timing views are written with SDC_DRIVERS=0, because a driving
# cell on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS) ne "0"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every bank input is launched by a top register and every output is captured by
# one, so each crossing is one cycle shared between the levels. Outputs travel
# further at the top (slots to the data queue at the west end, check answers to
# the east end), so the outside takes 35% of the cycle on inputs and 60% on
# outputs, counted from the mean clock arrival at the bank's registers. In shift
# every port takes half of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set input_share 0.50
    set output_share 0.50
} else {
    set input_share 0.35
    set output_share 0.60
}
set_input_delay {*}$outside -max [expr {$input_share * $period}] [all_inputs -no_clocks]

# Minimum input delays
# A bank input can change no earlier than its top register's clock arrival, its
# clock-to-output and the wire and cells to the bank's pin.
# scripts/bank_input_budget.py writes each input group's least such arrival at
# FF, from flat timing of the routed top and banks, less 10 ps, into the table
# below (the plan, "Bank ports"). The delays count from the reference
# register's clock arrival, which exists only once the tree stands, so the
# layout stages before the tree and synthesis set ::clock_tree_built to 0 and
# every input then keeps a minimum of 0; every other reader, sign-off among
# them, times the built layout and takes the table. The table is empty in this
# release, so every input keeps a minimum of 0 throughout: taken in every
# stage the delays moved the bank's own tree (run W8), and taken from the tree
# on (run X21) they gave a bank that the top built on it could not route.
# BEGIN bank input minimum delays
set input_min_delays {
}
# END bank input minimum delays
set budgeted {}
if {[info exists ::clock_tree_built] && !$::clock_tree_built} {
    set input_min_delays {}
}
foreach {group delay} $input_min_delays {
    set ports [get_ports "${group}*"]
    set_input_delay {*}$outside -min $delay $ports
    lappend budgeted {*}$ports
}
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs -no_clocks] $budgeted]
set_output_delay {*}$outside -max [expr {$output_share * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
