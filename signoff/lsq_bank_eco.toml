# Bank after the metal-only ECO trial on its spare cells (make eco-trial)
include = "signoff/lsq_bank.limits.toml"
design = "$build/eco_trial/lsq_bank/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build"

[files]
synth = "$build/eco_trial/lsq_bank/1_synth.v"
def = "$build/eco_trial/lsq_bank/8_final.def"
gds = "$build/eco_trial/lsq_bank/8_final.gds"

# Only the metal below M5 may change: no cell, pin or port moves, and M5 and up
# with their vias stay as the routed base has them.
[frozen]
start = "$build/lsq_bank/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO on spare cells that stand in the base"

# Port budgets as in signoff/lsq_bank.toml
# BEGIN bank input minimum delays
# Written by scripts/bank_input_budget.py from run X15, as the bank's SDC (see the
# plan, 'Bank ports'). Not edited by hand.
[[timing.port]]
name = ["*"]
modes = ["func", "func_fresh"]
input_ns = [0.138, 0.412]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.138, 5.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clr_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.107, 0.412]

[[timing.port]]
name = ["clr_valid*"]
modes = ["shift"]
input_ns = [0.107, 5.0]

[[timing.port]]
name = ["clr_row*"]
modes = ["func", "func_fresh"]
input_ns = [0.101, 0.412]

[[timing.port]]
name = ["clr_row*"]
modes = ["shift"]
input_ns = [0.101, 5.0]

[[timing.port]]
name = ["flush_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.138, 0.412]

[[timing.port]]
name = ["flush_valid*"]
modes = ["shift"]
input_ns = [0.138, 5.0]

[[timing.port]]
name = ["flush_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.077, 0.412]

[[timing.port]]
name = ["flush_ssn*"]
modes = ["shift"]
input_ns = [0.077, 5.0]

[[timing.port]]
name = ["lk0_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.059, 0.412]

[[timing.port]]
name = ["lk0_valid*"]
modes = ["shift"]
input_ns = [0.059, 5.0]

[[timing.port]]
name = ["lk0_addr*"]
modes = ["func", "func_fresh"]
input_ns = [0.042, 0.412]

[[timing.port]]
name = ["lk0_addr*"]
modes = ["shift"]
input_ns = [0.042, 5.0]

[[timing.port]]
name = ["lk0_mask*"]
modes = ["func", "func_fresh"]
input_ns = [0.056, 0.412]

[[timing.port]]
name = ["lk0_mask*"]
modes = ["shift"]
input_ns = [0.056, 5.0]

[[timing.port]]
name = ["lk0_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.044, 0.412]

[[timing.port]]
name = ["lk0_ssn*"]
modes = ["shift"]
input_ns = [0.044, 5.0]

[[timing.port]]
name = ["lk1_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.044, 0.412]

[[timing.port]]
name = ["lk1_valid*"]
modes = ["shift"]
input_ns = [0.044, 5.0]

[[timing.port]]
name = ["lk1_addr*"]
modes = ["func", "func_fresh"]
input_ns = [0.058, 0.412]

[[timing.port]]
name = ["lk1_addr*"]
modes = ["shift"]
input_ns = [0.058, 5.0]

[[timing.port]]
name = ["lk1_mask*"]
modes = ["func", "func_fresh"]
input_ns = [0.065, 0.412]

[[timing.port]]
name = ["lk1_mask*"]
modes = ["shift"]
input_ns = [0.065, 5.0]

[[timing.port]]
name = ["lk1_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.064, 0.412]

[[timing.port]]
name = ["lk1_ssn*"]
modes = ["shift"]
input_ns = [0.064, 5.0]

[[timing.port]]
name = ["st_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.042, 0.412]

[[timing.port]]
name = ["st_valid*"]
modes = ["shift"]
input_ns = [0.042, 5.0]

[[timing.port]]
name = ["st_addr*"]
modes = ["func", "func_fresh"]
input_ns = [0.046, 0.412]

[[timing.port]]
name = ["st_addr*"]
modes = ["shift"]
input_ns = [0.046, 5.0]

[[timing.port]]
name = ["st_mask*"]
modes = ["func", "func_fresh"]
input_ns = [0.047, 0.412]

[[timing.port]]
name = ["st_mask*"]
modes = ["shift"]
input_ns = [0.047, 5.0]

[[timing.port]]
name = ["st_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.059, 0.412]

[[timing.port]]
name = ["st_ssn*"]
modes = ["shift"]
input_ns = [0.059, 5.0]

[[timing.port]]
name = ["dr_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.039, 0.412]

[[timing.port]]
name = ["dr_valid*"]
modes = ["shift"]
input_ns = [0.039, 5.0]

[[timing.port]]
name = ["dr_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.034, 0.412]

[[timing.port]]
name = ["dr_ssn*"]
modes = ["shift"]
input_ns = [0.034, 5.0]

[[timing.port]]
name = ["ck_valid*"]
modes = ["func", "func_fresh"]
input_ns = [0.041, 0.412]

[[timing.port]]
name = ["ck_valid*"]
modes = ["shift"]
input_ns = [0.041, 5.0]

[[timing.port]]
name = ["ck_addr*"]
modes = ["func", "func_fresh"]
input_ns = [0.033, 0.412]

[[timing.port]]
name = ["ck_addr*"]
modes = ["shift"]
input_ns = [0.033, 5.0]

[[timing.port]]
name = ["ck_ssn*"]
modes = ["func", "func_fresh"]
input_ns = [0.049, 0.412]

[[timing.port]]
name = ["ck_ssn*"]
modes = ["shift"]
input_ns = [0.049, 5.0]

[[timing.port]]
name = ["ck_svw*"]
modes = ["func", "func_fresh"]
input_ns = [0.044, 0.412]

[[timing.port]]
name = ["ck_svw*"]
modes = ["shift"]
input_ns = [0.044, 5.0]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func", "func_fresh"]
input_ns = [0.000, 0.412]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.000, 5.0]
# END bank input minimum delays

[[mode]]
name = "func"
sdc = ["constraints/lsq_bank.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/lsq_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_bank.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$build/kit/fakeregfile_128x64.lef"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$build/kit/fakeregfile_64x64.lef"
model = ["sim/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
