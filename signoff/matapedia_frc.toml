# Sign-off configuration of the flat block at 1188 MHz (44 x 27 MHz)
include = ["signoff/matapedia_frc.limits.toml", "signoff/matapedia_frc_common.toml"]
design = "design.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "841.75" }

[[mode]]
name = "bypass"
sdc = ["constraints/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.4 goals
# The power goal stands at 1188 MHz only. Leakage is recorded with no goal.
[[goal]]
figure = "power_mw"
max = 115

[[goal]]
figure = "cell_area_um2"
max = 10235
