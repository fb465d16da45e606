# Top metal-only ECO on its spare cells, the banks as they stand

set eco_layers M2-M4
source [file join [file dirname [info script]] .. common eco_metal.tcl]
