# Bank partition, from the specification
kind = "block"
kit = "asap7"
# Planned ceiling of the size check, twice the specification's estimate of
# 24,000 cells a partition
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

# The 2% static drop of each rail is shared: 0.3% in a bank, 1.7% at the top
[limits]
ir_drop_pct = 0.3
clock_slew_ps = 40

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline no larger than release 1.0's (140.94 x 46.98 um); within it, the
# outline follows the specification's 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6690.0
