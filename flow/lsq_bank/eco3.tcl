# Bank ECO, third round: from 7_eco2 into 7_eco3

set ::env(ECO_ROUND) 3
source [file join [file dirname [info script]] eco.tcl]
