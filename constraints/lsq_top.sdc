# Lavatera-LSQ top level (lsq_top), times in ps and loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func func_fresh shift}} {
    error "lsq_top.sdc: unknown mode $mode"
}

# The numbers below are ps and fF, the units of the cell Liberty. The timer
# warns here if it runs in other units.
set_units -time ps -capacitance fF

# Core clock
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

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
# 10% each way on top of the cell derate. The banks' own count only where the
# top is timed flat through the bank netlists, as their constraints derate them.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] $register_files
set_timing_derate -late -cell_delay [expr {$late_cell * 1.10}] $register_files

# Transition limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [get_clocks {clk apb_pclk}]

# Scan enable
# Held off in the functional modes and on in shift, so each mode times only the
# flop inputs that it uses. The clock gates take scan_en on SE.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the registers. In shift every port
# takes half of its clock's period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

proc input_ports {patterns} {
    get_ports -filter "direction == input" $patterns
}

proc output_ports {patterns} {
    get_ports -filter "direction == output" $patterns
}

# Scan chains
# The banks' chains come first (four a bank), then the top's core chains on clk,
# and the last chain runs on apb_pclk. scan_en is held in every mode, so in func
# and func_fresh the core scan ports keep the widest core budget only to stay
# constrained.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set apb_scan_input [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]
set core_scan_inputs [concat [get_ports scan_en] [get_ports {scan_in[*]}]]
set core_scan_inputs [delete_from_list $core_scan_inputs $apb_scan_input]

# Access unit, north edge: dispatch, load and store-address requests
set core_inputs [list 470 [input_ports {disp_st_count[*] ld*_req_* sta*_req_*}]]

# Execute unit, south edge: store data
lappend core_inputs 640 [input_ports {std_req_*}]

# Commit unit, east edge: retire, flush, idle and load checks
lappend core_inputs 590 [input_ports {cmt_* flush_* chk*}]

# Data cache, west edge: drain acceptance
# The requirements give drn_ready no budget, so it takes the largest input delay.
lappend core_inputs 640 [input_ports {drn_ready}]

lappend core_inputs 640 $core_scan_inputs

foreach {delay ports} $core_inputs {
    if {$mode eq "shift"} {
        set delay [expr {$core_period / 2}]
    }
    set_input_delay {*}$core_outside -max $delay $ports
    set_input_delay {*}$core_outside -min 0 $ports
}

# Core outputs: dispatch, store-address ready, load results, replay, drain,
# commit, check answers and the core scan chains
set core_outputs [delete_from_list [all_outputs] [concat [output_ports {apb_*}] $apb_scan_output]]
if {$mode eq "shift"} {
    set core_output_delay [expr {$core_period / 2}]
} else {
    set core_output_delay 530
}
set_output_delay {*}$core_outside -max $core_output_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB, east edge, with the APB scan chain: half of the APB period in every mode
set apb_inputs [concat [input_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] $apb_scan_input]
set apb_outputs [concat [output_ports {apb_*}] $apb_scan_output]
set_input_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous resets
# rst_n and apb_presetn reach only the clear pins of their own reset synchronizers,
# which assert at once and release on the second clock edge. The bound keeps the
# port-to-pin delay within a core cycle; removal is not checked because the release
# is retimed by the synchronizer.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Core and APB crossings
# Every crossing goes through a two-flop synchronizer or is data held stable by
# the four-phase handshake until the synchronized request is seen. The bound keeps
# each crossing bit within one core cycle, well inside the two destination cycles
# the synchronizer takes. Hold between the unrelated edges means nothing.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
