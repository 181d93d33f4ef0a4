# Speed grade 1350 MHz (50 x 27 MHz): the specification's limits with the core period of the grade
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory powers for IR analysis: the specification's figures at 1188 MHz, scaled by 1350/1188.
# The PLL keeps the specification's 2.5 mW.
[power.macro_mw]
fakeram_256x64 = 3.41
fakeram7_256x34 = 3.41
fakeram7_64x28 = 1.71
fakeregfile_64x64 = 1.71
fakeregfile_32x46 = 1.71
frc_pll = 2.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7408
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "test_clk"
modes = ["bypass", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "ref_clk"
period_ns = 37.04

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lsi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "spo_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_tile_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 3400

# Outline at RTL freeze: the 3:2 box of the L at 53% starting utilization (267.138 x 178.200 um)
[[goal]]
figure = "die_area_um2"
max = 47700
