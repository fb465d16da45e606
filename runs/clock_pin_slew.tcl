# Slews on the bank clock chains of the routed top at SS, on given
# parasitics, in each mode, and how many of them are over the clock limit of
# the kit setup (40 ps, the SDC's limit on clock paths). Made for the record
# of run W18, to read the chains on the parasitics that sign-off extracted;
# it judges nothing. The worst clock slews of the whole top come from
# scripts/report_transition.py.
#
# Settings from the environment: KIT (kit.tcl of the technology setup), ODB
# (the routed top), SPEF, SDC (the top's) and BANK_LIB (the bank's SS view).
# Run with OpenROAD: openroad -no_splash -no_init -exit runs/clock_pin_slew.tcl

foreach name {KIT ODB SPEF SDC BANK_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts stderr "clock_pin_slew: $name is not set to a file"
    exit 1
  }
}
source $::env(KIT)
foreach lib [concat $kit_cell_libs(SS) $kit_macro_libs [list $::env(BANK_LIB)]] {
  read_liberty $lib
}
read_db $::env(ODB)
# The SPEF's own hierarchy divider
set in [open $::env(SPEF)]
set divider /
while {[gets $in line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $in
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) SS
foreach mode {func func_fresh shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set pins [lsort [lmap pin [get_pins -hierarchical u_bank*_clock*/A] {get_full_name $pin}]]
  if {[llength $pins] < 8} {
    puts stderr "clock_pin_slew: [llength $pins] chain cell inputs found"
    exit 1
  }
  lappend pins u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk
  puts "mode $mode, SS, late slew in ps"
  foreach pin $pins {
    puts [format "  %-34s %6.2f" $pin [get_property [get_pins $pin] slew_max]]
  }
  set over 0
  foreach pin $pins {
    if {[get_property [get_pins $pin] slew_max] > $kit_max_slew_clock} {
      incr over
    }
  }
  puts "mode $mode: $over of [llength $pins] pins over $kit_max_slew_clock ps"
}
