# Equivalence of a level's netlist against its RTL with eqcheck
# tclsh tools/eqcheck.tcl LEVEL NETLIST SOURCES..., env KIT_DIR, THREADS, EQUIV_WALL_S

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh tools/eqcheck.tcl LEVEL NETLIST SOURCES..."
    exit 4
}
set sources [lassign $argv level netlist]
set netlist [exec realpath $netlist]
set sources [lmap source $sources {exec realpath $source}]
set kit_dir [exec realpath $env(KIT_DIR)]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set wall [expr {[info exists env(EQUIV_WALL_S)] ? $env(EQUIV_WALL_S) : 1800}]

# Work folder
# eqcheck refuses paths through a link and inputs in its own folder, so the job
# runs in the resolved folder of the netlist with its inputs one level below.
set work [file join [file dirname $netlist] equiv]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs

set libs_file [open [file join $kit_dir libs_SS.txt]]
set libs [split [string trim [read $libs_file]] \n]
close $libs_file

# Reference
# Scan outputs are tied low in the RTL and carry the chains in the netlist, so
# both sides lose them. scan_en is held low by the job.
set lib_words {}
foreach lib $libs {
    lappend lib_words --lib $lib
}
if {[catch {exec gatesyn ref --top $level {*}$lib_words --remove-port scan_out \
        --findings [file join $inputs ref.findings] \
        -o [file join $inputs ref.v] {*}$sources 2>@stderr} message]} {
    puts stderr "eqcheck.tcl: no reference for $level: $message"
    exit 4
}

# Netlist without its scan outputs
set netlist_file [open $netlist]
set text [read $netlist_file]
close $netlist_file
if {![regexp -indices "module\\s+$level\\s*\\((\[^;\]*)\\)\\s*;" $text -> range]} {
    puts stderr "eqcheck.tcl: no module $level in $netlist"
    exit 4
}
set ports [lmap port [split [string range $text {*}$range] ,] {string trim $port}]
set ports [lsearch -all -inline -not -exact $ports scan_out]
set text [string replace $text {*}$range [join $ports ", "]]
if {![regsub {\moutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]} {
    puts stderr "eqcheck.tcl: $netlist declares no output scan_out"
    exit 4
}
set out [open [file join $inputs net.v] w]
puts -nonewline $out $text
close $out

# Hints from synthesis
set stages [file join [file dirname $netlist] synth_stages]
set hints {}
if {[file isdirectory $stages]} {
    file copy $stages [file join $inputs stages]
    set hints "\[in/stages\]"
}

# Job
set quoted [join [lmap lib $libs {string cat ' $lib '}] ", "]
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[$quoted\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
if {$hints ne ""} {
    puts $job "hints: $hints"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
close $job

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input.
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} {
        set code 5
    }
    puts stderr "eqcheck.tcl: $level not proved (exit $code), see $work"
    exit $code
}
puts "eqcheck.tcl: $level netlist [file tail $netlist] equals its RTL"
