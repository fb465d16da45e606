# Floorplan and scan targets of the bank partition

# outline: width is twice the height plus the spine and 1 um, so the top stays 2:1
width_minus_twice_height_um 44.5 0.5
utilization 52 3
halo_um 2

# table copies face each other about the gap, filter at the east end
macro g_lookup*0*.u_table.u_macro fakeregfile_128x64 FN
macro g_lookup*1*.u_table.u_macro fakeregfile_128x64 N
macro u_filter.u_macro fakeregfile_128x64 N

# every pin on the spine-facing edge, clock in the middle
pin_edge * south
pin_at_middle clk south 1.0
max_layer M6

# routing layers of the flow
flow_file flow/technology.tcl lsq_bank M2-M6 lsq_top M2-M7
flow_file flow/technology.tcl lsq_bank M5-M6 lsq_top M5-M7

chains 4
max_chain_flops 1000
