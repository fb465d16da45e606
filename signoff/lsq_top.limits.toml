# Top level, from the specification
kind = "block"
kit = "asap7"
# Planned ceiling of the size check, twice the specification's estimate of
# 16,000 cells of the top's own
cells = 32000

[timing]
max_slew_ns = 0.07
max_delay_ns = 1.176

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

# APB clock, every mode
[[timing.clock]]
name = ["apb_pclk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB interface
[[timing.port]]
name = ["apb_*"]
modes = ["func", "func_fresh"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Access unit: dispatch, load and store-address requests
[[timing.port]]
name = ["ld*_req_*", "sta*_req_*", "disp_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.47]

# Execute unit: store data
[[timing.port]]
name = ["std_req_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.64]

# Commit unit: store retire, load checks, flush and idle
[[timing.port]]
name = ["cmt_*", "chk*", "flush_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.59]

# Every other core port: load results, replay, drain and the rest
[[timing.port]]
name = ["*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.53]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The 2% static drop of each rail is shared: 1.7% at the top, 0.3% in a bank
[limits]
ir_drop_pct = 1.7
clock_slew_ps = 40

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_loads_per_cycle"
min = 2.97

[[goal]]
figure = "bench_store_addresses_per_cycle"
min = 1.97

[[goal]]
figure = "bench_store_data_per_cycle"
min = 0.97

# Outline of 2:1 around the four banks, no larger than release 1.0's
# (295.92 x 147.96 um)
[[goal]]
figure = "die_area_um2"
max = 44230.0
