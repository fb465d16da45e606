# Bank partition, from the specification
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_slew_ns = 0.07

# Core clock, functional modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "func_fresh"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5
clock_slew_ps = 40

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
