# Layout settings for matapedia_frc, by stage of the flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = matapedia_frc
export DESIGN_NICKNAME = matapedia_frc
export PLATFORM = asap7

# Design
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# Libraries
# RVT comes first, so taps, ties and fill are RVT; synthesis and repair may take LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_MACROS = fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46
MEMORY_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PROJECT_DIR)/macros/frc_pll.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PROJECT_DIR)/macros/frc_pll_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_DIR)/macros/frc_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PROJECT_DIR)/macros/frc_pll_ff.lib
export GDS_ALLOW_EMPTY = fake.*|frc_pll

# Floorplan
# The outline hook sizes the L-shaped die from the netlist at this utilization. Since release
# 1.0 the die width is held at the released outline, so that a chip floorplan takes every
# release, and the hook only checks that the netlist still starts near the utilization.
export L_UTILIZATION = 53
export L_DIE_WIDTH = 267.354
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitics
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PLL_KEEP_OUT = 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ref_clk.tcl

# Taps
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rail_lines.tcl

# Scan
# Flops become scan flops after the floorplan and chains are stitched by location after global
# placement, by these scripts once they exist. All pins are placed in the floorplan, so the
# flow's first placement without pins is skipped and stitching follows the timed one.
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_swap.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)

# Placement
# The tool include's hook keeps every port buffer through the repairs of this and later stages,
# and the test inputs get theirs once the chains are stitched.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/tools/repair_options.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/test_port_buffers.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock trees
# Trees grow from the three root muxes. The memories' clock pins, or the clock gates in front
# of them, are taken off before the trees are built and joined to them after. test_mode gets
# its distribution once the muxes stand beside their sources, and test_clk its own balanced
# way to the muxes. Timing is repaired once the constraints have been read again with port
# budgets taken from the trees. CTS_TOOL_ARGS holds the router's own options, from the tool
# include.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_roots.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc
export TEST_MODE_SDC = $(PROJECT_DIR)/constraints/bypass.sdc $(PROJECT_DIR)/constraints/shift.sdc
export CLOCK_SLEW_LIMIT = 75
# 21 memories, five of them register files with a write and a read clock
export MEMORY_CLOCK_PINS = 26
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
export CTS_ARGS = -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -repair_clock_nets $(CTS_TOOL_ARGS)
# Registers of the peak list's loop, by instance name, whose leaves share one parent buffer
export CLOCK_GROUP = u_peaks.u_list.*
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Power recovery after the global-route repair keeps this much setup slack (ps) at every
# endpoint whose paths it slows, for the routing still to come.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/power_recovery.tcl
export RECOVERY_SETUP_MARGIN = 25

# Detailed routing
# The last hold misses are mended on the routed design by a hook of the tool include.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
