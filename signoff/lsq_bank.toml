# Bank partition, as built by this repository's flow
include = "signoff/lsq_bank.limits.toml"
design = "designs/lsq_bank.json"

[files]
synth = "build/lsq_bank/1_synth.v"
def = "build/lsq_bank/8_final.def"
gds = "build/lsq_bank/8_final.gds"

# Port budgets: every bank input is launched by a top register and every bank output
# is a bank register captured at the top, so the cycle is split between the levels.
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

# The layout uses a run-time copy of the kit's abstract with the M4 supply bars pulled
# back from the signal pins (see the integration notes), so sign-off reads the same copy.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
model = ["sim/models/fakeregfile_128x64.v"]

# The top's bench, run as an extra bench, also needs the data queue's macro
[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/fakeregfile_64x64.lef"
model = ["sim/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's bench, with the bank in place as dut.u_bank0 to dut.u_bank3
[[extra_bench]]
top = "lsq_tb"
files = ["rtl/lsq_alloc.sv", "rtl/lsq_route.sv", "rtl/lsq_sdq.sv", "rtl/lsq_forward.sv",
         "rtl/lsq_replay.sv", "rtl/lsq_commit.sv", "rtl/lsq_check.sv", "rtl/lsq_apb.sv",
         "rtl/lsq_top.sv", "tb/lsq_ref_pkg.sv", "tb/lsq_core_pkg.sv", "tb/lsq_tb.sv"]
plusargs = ["+test=workload", "+test=forward", "+test=replay", "+test=conflict", "+test=check",
            "+test=flush", "+test=wrap", "+test=core_reset", "+test=apb_reset",
            "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
            "+test=drain_check_row", "+test=apb_core_held", "+test=apb_reset_edge"]
