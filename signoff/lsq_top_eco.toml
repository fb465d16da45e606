# Top after the metal-only ECO trial on its spare cells (make eco-trial), with
# the banks of the base
include = "signoff/lsq_top.limits.toml"
design = "$build/eco_trial/lsq_top/design.json"

# make passes its own build folder with -D build=...
[vars]
build = "build"

[files]
synth = "$build/eco_trial/lsq_top/1_synth.v"
def = "$build/eco_trial/lsq_top/8_final.def"
gds = "$build/eco_trial/lsq_top/8_final.gds"

# Only the metal below M5 may change: no cell, pin or port moves, and M5 and up
# with their vias stay as the routed base has them.
[frozen]
start = "$build/lsq_top/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only ECO on spare cells that stand in the base"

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
lef = "$build/kit/fakeregfile_64x64.lef"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$build/kit/fakeregfile_128x64.lef"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "lsq_bank"
lef = "$build/lsq_bank/abstract/lsq_bank.lef"
gds = "$build/lsq_bank/8_final.gds"
lib = { slow = "$build/lsq_bank/abstract/lsq_bank_SS.lib", typical = "$build/lsq_bank/abstract/lsq_bank_TT.lib", fast = "$build/lsq_bank/abstract/lsq_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every APB register is at most 16 bits wide, so the upper write data bits have no load"

# Clock-domain crossings between clk and apb_pclk, and the two asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_in_reset"]
reason = "the four-phase handshake's request and acknowledge, and the core-in-reset flag, each a level held for many cycles through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "address and write data are held while the request is high and read in the core domain only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data_core", "u_apb.error_core"]
reason = "read data and error are held while the acknowledge is high and taken in the APB domain only after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.rst_n_out", "u_ready_reset.first_stage", "u_ready_reset.rst_n_out"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers, one for the core logic and one for the ready and credit outputs"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.rst_n_out"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchronizer"
