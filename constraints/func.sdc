# Functional mode: core clock from the PLL, fabric, ring and reference clocks (ps, fF)
source /opt/signoff/sdc.tcl

# Mode pins
# test_mode and test_se are static in this mode and select the functional clock at every root mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# Core clock
# The PLL has no arc to clk_out, so the clock is created on the macro pin itself. Its period
# comes from CORE_PERIOD (ps) in the environment, which the flow and a speed grade's sign-off
# mode set, and is 841.75 ps (44 x 27 MHz) without it.
set core_period 841.75
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 25 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

# Reference clock, 27 MHz
create_clock -name ref_clk -period 37040 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file macros have only a typical view, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# lsi and spo, left edge
set fabric_edge [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_edge -max 500 [get_ports {lsi_tdata[*] lsi_tvalid lsi_tlast lsi_tuser[*] spo_tready}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {lsi_tdata[*] lsi_tvalid lsi_tlast lsi_tuser[*] spo_tready}]
set_output_delay {*}$fabric_edge -max 500 [get_ports {lsi_tready spo_tdata[*] spo_tvalid spo_tlast}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {lsi_tready spo_tdata[*] spo_tvalid spo_tlast}]

# cand, top edge
set_input_delay {*}$fabric_edge -max 450 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$fabric_edge -max 450 [get_ports cand_ready]
set_output_delay {*}$fabric_edge -min 0 [get_ports cand_ready]

# vec, notch wall
set_input_delay {*}$fabric_edge -max 400 [get_ports vec_ready]
set_input_delay {*}$fabric_edge -min 0 [get_ports vec_ready]
set_output_delay {*}$fabric_edge -max 400 [get_ports {vec_data[*] vec_valid}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {vec_data[*] vec_valid}]

# Register ring, bottom edge
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Test clock
# test_clk is held low while test_mode is low, so the test clock root sees no edge from it.
set_case_analysis 0 [get_ports test_clk]

# Scan ports
# Each chain starts in its own domain and shifts only in the test modes, so here test_si is an
# asynchronous input into a scan pin and gets a bound, like the resets.
set_input_delay {*}$fabric_edge 0 [get_ports {test_si[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {test_si[*]}]
# test_se holds every scan pin inactive in this mode, so a hold check on test_si has no meaning.
set_false_path -hold -from [get_ports {test_si[*]}]
set_output_delay {*}$fabric_edge 0 [get_ports {test_so[*]}]
# The chain outputs carry data only while shifting, which only the tester reads, in the test modes.
set_false_path -to [get_ports {test_so[*]}]

# Resets
# The three resets are asserted asynchronously and released through a synchronizer in their own
# domain, so they get a bound on the path to the synchronizers instead of a clocked budget.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports fab_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]
# Release is retimed by the synchronizers, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# PLL lock
# lock is asynchronous to every clock of the block and is only read through synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
# The synchronizers retime lock, so it has no hold requirement.
set_false_path -hold -from [get_pins u_pll/lock]

# Crossings between core_clk and fab_clk
# The two-clock FIFOs pass Gray pointers and reset handshakes through synchronizers, so each
# crossing is held to one core period to keep the pointer bits together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The synchronizers retime the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core pointers and handshakes, held to one core period for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The synchronizers retime the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Crossings between core_clk and ring_clk
# Configuration registers are static while tiles are in flight and counter events cross as
# toggles through synchronizers, so a bound of one core period is enough.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The synchronizers retime the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core event toggles to the ring counters, held to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The synchronizers retime the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Crossings between ring_clk and fab_clk
# The PLL enable from the ring registers clears the fabric side's hold synchronizer, so it is
# bounded to one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fab_clk]
# The synchronizer retimes the crossing, so it has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fab_clk]
