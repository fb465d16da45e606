# Bank ECO, second round: from 7_eco1 into 7_eco2

set ::env(ECO_ROUND) 2
source [file join [file dirname [info script]] eco.tcl]
