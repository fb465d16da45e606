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
# Written by scripts/bank_input_budget.py from the bank's SDC, which gives no input a minimum delay (see the
# plan, 'Bank ports'). Not edited by hand.
[[timing.port]]
name = ["*"]
modes = ["func", "func_fresh"]
input_ns = [0.000, 0.412]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.000, 5.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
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
