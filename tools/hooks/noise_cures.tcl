# Cures of nets that neighbours throw, off for a repair and on again after it (laypnr's set_signoff_parts)
if {[lindex $::hook_args 0] eq "off"} {
    set_signoff_parts -noise_cures 0
} else {
    set_signoff_parts -reset
}
