# Shift mode: test_clk at every clock root, scan chains shifting (ps, fF)
source /opt/signoff/sdc.tcl

# Mode pins
# test_mode selects test_clk at every root mux and holds the PLL enable pin low; test_se high
# shifts the chains, opens the PLL clock gate and the register clock gates, and holds every
# memory clock gate closed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# Test clock
# test_mode holds the PLL disabled, so its clk_out stays low. The PLL pin is a second source of
# test_clk, so that the lock synchronizers on clk_out are timed as registers.
create_clock -name test_clk -period 10000 [list [get_ports test_clk] [get_pins u_pll/clk_out]]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
# The core root mux passes the test_clk port in this mode, but the timer sees no constant on its
# output and would also carry the PLL pin's copy into the core, so the PLL clock gate passes no
# clock here.
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical *u_pll_gate*]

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

# Data ports, on test_clk in this mode with the functional budgets
set test_edge [at_mean_arrival test_clk]
set_input_delay {*}$test_edge -max 500 [get_ports {lsi_tdata[*] lsi_tvalid lsi_tlast lsi_tuser[*] spo_tready}]
set_input_delay {*}$test_edge -min 0 [get_ports {lsi_tdata[*] lsi_tvalid lsi_tlast lsi_tuser[*] spo_tready}]
set_output_delay {*}$test_edge -max 500 [get_ports {lsi_tready spo_tdata[*] spo_tvalid spo_tlast}]
set_output_delay {*}$test_edge -min 0 [get_ports {lsi_tready spo_tdata[*] spo_tvalid spo_tlast}]
set_input_delay {*}$test_edge -max 450 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$test_edge -min 0 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$test_edge -max 450 [get_ports cand_ready]
set_output_delay {*}$test_edge -min 0 [get_ports cand_ready]
set_input_delay {*}$test_edge -max 400 [get_ports vec_ready]
set_input_delay {*}$test_edge -min 0 [get_ports vec_ready]
set_output_delay {*}$test_edge -max 400 [get_ports {vec_data[*] vec_valid}]
set_output_delay {*}$test_edge -min 0 [get_ports {vec_data[*] vec_valid}]
set_input_delay {*}$test_edge -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$test_edge -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$test_edge -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$test_edge -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Functional clock inputs
# fab_clk and ring_clk are held low while test_mode is high, so their root muxes see no edge
# from them.
set_case_analysis 0 [get_ports {fab_clk ring_clk}]

# Scan ports
set_input_delay {*}$test_edge -max 3000 [get_ports {test_si[*]}]
set_input_delay {*}$test_edge -min 0 [get_ports {test_si[*]}]
set_output_delay {*}$test_edge -max 3000 [get_ports {test_so[*]}]
set_output_delay {*}$test_edge -min 0 [get_ports {test_so[*]}]

# Resets
# The three resets are asserted asynchronously and released through a synchronizer in their own
# domain, so they get a bound on the path to the synchronizers instead of a clocked budget.
set_input_delay {*}$test_edge 0 [get_ports {core_rst_n fab_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]
# Release is retimed by the synchronizers, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# PLL lock
# test_mode holds the PLL enable pin low, so lock stays low in this mode; the bypass run of the
# testbench reads STATUS.lock as 0 with PLL_CTRL.enable set.
set_case_analysis 0 [get_pins u_pll/lock]
