# Sign-off configuration of the flat block
include = "signoff/matapedia_frc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/matapedia_frc.v"
def = "build/pnr/final/matapedia_frc.def"
gds = "build/pnr/final/matapedia_frc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_64x28"
model = ["macros/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/models/fakeregfile_32x46.sv"]

# PLL black box
[[macro]]
name = "frc_pll"
lef = "macros/frc_pll.lef"
lib = { slow = "macros/frc_pll_ss.lib", typical = "macros/frc_pll_tt.lib", fast = "macros/frc_pll_ff.lib" }
model = ["macros/frc_pll_model.sv"]

# Port budgets in the test modes
# The specification locks budgets for the functional mode only. In bypass and shift every
# data port keeps its functional budget against test_clk, and the scan ports get 3 ns.
[[timing.port]]
name = "lsi_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "spo_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cand_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "vec_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["bypass", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["bypass", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_si*"
modes = ["bypass", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "test_so*"
modes = ["bypass", "shift"]
output_ns = [0.0, 3.0]
