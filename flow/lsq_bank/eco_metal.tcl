# Bank metal-only ECO on its spare cells

set eco_layers M2-M4
source [file join [file dirname [info script]] .. common eco_metal.tcl]
