# Top level with four hardened banks, as built by this repository's flow
include = "signoff/lsq_top.limits.toml"
design = "designs/lsq_top.json"

[files]
synth = "build/lsq_top/1_synth.v"
def = "build/lsq_top/8_final.def"
gds = "build/lsq_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/lsq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/fakeregfile_64x64.lef"
model = ["sim/models/fakeregfile_64x64.v"]

# The layout uses a run-time copy of the kit's abstract with the M4 supply bars pulled
# back from the signal pins (see the integration notes), so sign-off reads the same copy.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "lsq_bank"
lef = "build/lsq_bank/abstract/lsq_bank.lef"
gds = "build/lsq_bank/8_final.gds"
lib = { slow = "build/lsq_bank/abstract/lsq_bank_SS.lib", typical = "build/lsq_bank/abstract/lsq_bank_TT.lib", fast = "build/lsq_bank/abstract/lsq_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
