# Sign-off entries shared by both speed grades: files, memories, test-mode budgets,
# crossings and allowances

[files]
synth = "build/flow/synth/matapedia_frc.v"
def = "build/flow/final/matapedia_frc.def"
gds = "build/flow/final/matapedia_frc.gds"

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

# Generated views
# The PLL's LEF and Liberty come from macros/make_pll_views.py; make pll-views writes them anew.
[[rebuilt]]
committed = "macros/frc_pll*.l*"
built = "build/pll_views/frc_pll*.l*"

# Coverage exclusions
[[coverage.exclude]]
module = "frc_fifo_2clk"
text = ["default: begin"]
reason = "No input leads flush_state to the unused codes 3, 6 and 7. The arm only returns a code left by power-up to FLUSH_START."

[[coverage.exclude]]
module = "frc_input"
text = ["default:   cand_head_take"]
reason = "cand_mode never takes MODE_HALT, because only the tile stream halts on a malformed tile."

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.u_fifo.write_gray", "u_*_fifo.u_fifo.read_gray"]
to = ["u_*_fifo.u_fifo.g_write_pointer_sync[*].u_sync.first_stage", "u_*_fifo.u_fifo.g_read_pointer_sync[*].u_sync.first_stage"]
stages = 2
reason = "FIFO pointers cross in Gray code, one bit per synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.u_fifo.flush_state[2]", "u_*_fifo.u_fifo.core_ack", "u_*_fifo.u_fifo.core_request_flag"]
to = ["u_*_fifo.u_fifo.u_sync_flush.first_stage", "u_*_fifo.u_fifo.u_sync_core_ack.first_stage", "u_*_fifo.u_fifo.u_sync_core_request.first_stage"]
stages = 2
reason = "Flush, acknowledge and the core's request are levels, held until the other side has answered."

[[crossing]]
scheme = "synchroniser"
from = ["u_lsi_fifo.admit_gray"]
to = ["u_lsi_fifo.g_admit_sync[*].u_sync.first_stage"]
stages = 2
reason = "Tile grants cross as a three-bit Gray count."

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock", "u_registers.enable_bit"]
to = ["u_clock_reset.u_lock_seen.first_stage", "u_clock_reset.u_enable_seen.first_stage", "u_registers.u_lock_seen.first_stage"]
stages = 2
gated_by = ["u_registers.enable_armed", "u_registers.u_pll_hold.chain[1]"]
reason = "PLL lock and the PLL enable are slow levels, read only through a synchronizer. The enable pin is enable_bit gated by its copy one ring cycle later and by the ring reset's hold, and each change of the pin comes from one of the three alone."

[[crossing]]
scheme = "other"
from = ["u_registers.enable_armed", "u_registers.u_pll_hold.chain[1]"]
to = ["u_clock_reset.u_enable_seen.first_stage"]
reason = "The PLL enable pin, which u_enable_seen synchronizes, is enable_bit ANDed with its copy one ring cycle later and with the ring reset's hold. The copy rises a ring cycle after the bit and falls after it, and the hold asserts before the bit is cleared and releases two ring edges after it, so each change of the pin comes from one of the three alone and the synchronizer sees one edge for each change of the enable. The clocks-and-resets unit bench watches the pin."

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.g_event[*].gray"]
to = ["u_registers.g_event[*].g_bit[*].u_sync.first_stage"]
stages = 2
reason = "Core events reach the ring clock as two-bit Gray counts."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n", "ring_rst_n", "u_pll.lock", "u_registers.enable_bit", "u_registers.enable_armed", "u_registers.u_pll_hold.chain[1]", "u_clock_reset.u_core_reset_sync.chain[7]", "u_clock_reset.u_lock_hold.chain[9]", "u_registers.u_count_clear.chain[1]"]
to = ["u_clock_reset.u_core_reset_sync.chain", "u_clock_reset.u_core_reset_catch.chain", "u_clock_reset.u_fab_reset_catch.chain", "u_clock_reset.u_ring_reset_sync.chain", "u_clock_reset.u_lock_sync.chain", "u_clock_reset.u_lock_hold.chain", "u_registers.u_core_rst_catch.chain", "u_registers.u_count_clear.chain", "u_registers.u_count_hold.chain"]
stages = 2
reason = "Each reset, the core hold and PLL lock set their synchronizer chains at once and are released through them. The ring reset pin sets the core-clock chain that clears the event counts, and that chain sets the ring-clock chain that holds the counters until the clearing has crossed."

[[crossing]]
scheme = "reset"
modes = ["bypass", "shift"]
from = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.chain", "u_clock_reset.u_core_reset_catch.chain", "u_clock_reset.u_fab_reset_catch.chain", "u_clock_reset.u_ring_reset_sync.chain", "u_registers.u_core_rst_catch.chain", "u_registers.u_count_clear.chain"]
stages = 2
reason = "In the test modes every chain runs on test_clk, and the three resets still set them at once and are released through them."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_pll.lock", "u_registers.enable_bit", "u_registers.enable_armed", "u_registers.u_pll_hold.chain[1]"]
to = ["u_*_fifo.u_fifo.core_request_flag", "u_*_fifo.u_fifo.core_run", "u_clock_reset.pipe_rst", "u_clock_reset.u_pll_gate.u_cell.ENA"]
reason = "The raw core hold asserts the core reset and closes the PLL clock gate without waiting for a clock. Release comes only through u_core_reset_sync and u_lock_sync, which the same hold sets, so every register behind it sees the reset for at least 8 core cycles."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["test_so"]
reason = "Outside shift each test_so shows the last flop of its chain, whichever domain that flop is in, and nothing reads it."

[[crossing]]
scheme = "static"
from = ["u_registers.peak_ratio", "u_registers.agree_tol", "u_registers.blend_shift", "u_registers.peak_floor", "test_mode"]
reason = "Software changes the core's configuration only while no tile is in flight. test_mode changes only while every reset is asserted."

# Scan inserted by the flow
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si", "test_so"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. In the RTL test_so is tied low and test_si is unread."

# Spare port bits
[[allow]]
what = "unread_input"
names = ["lsi_tdata[122]", "lsi_tdata[123]", "lsi_tdata[124]", "lsi_tdata[125]", "lsi_tdata[126]", "lsi_tdata[127]"]
reason = "The spare lane bits [127:122] are dropped, and bits [126:122] carry lsi_tlast and lsi_tuser inside the input FIFO."

[[allow]]
what = "constant_output"
names = ["spo_tdata[63]"]
reason = "spo_tdata[63] is a spare bit, specified as 0."
