# Top ECO, first round: from the routed design into 7_eco1

set ::env(ECO_ROUND) 1
source [file join [file dirname [info script]] eco.tcl]
