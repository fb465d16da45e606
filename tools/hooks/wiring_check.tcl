# Opens and dangling wires of the routed design (laypnr's check_wiring); sets ::wiring_faults
set ::wiring_faults [check_wiring]
