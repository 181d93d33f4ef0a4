# Sign-off configuration of the flat block at the 1350 MHz grade (50 x 27 MHz)
include = ["signoff/matapedia_frc_1350.limits.toml", "signoff/matapedia_frc_common.toml"]
design = "design_1350.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "740.74" }

[[mode]]
name = "bypass"
sdc = ["constraints/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.4 goals
# Power is recorded at this grade with no goal.
[[goal]]
figure = "cell_area_um2"
max = 10235
