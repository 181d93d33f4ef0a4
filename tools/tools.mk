# Tool steps of matapedia_frc: gatesyn, laypnr (through OpenROAD-flow-scripts), poppy, eqcheck

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

DESIGN_NAME = matapedia_frc
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(filter-out rtl/frc_pll.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# Slow-corner libraries, as synthesis and the equivalence check read them
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46,\
	$(ASAP7_LIB)/$(macro).lib) $(CURDIR)/macros/frc_pll_ss.lib

# Cells that neither synthesis nor layout may use
# DFFHQx4 has no scan twin; the platform bars the smallest cells and the scan cells.
# The platform bars the integrated clock gates as well, which would stop synthesis from gating
# any register bank, so only the DC gates stay barred: they have the same pins and function at
# 0.70 um2 against 0.26 to 0.32 for ICGx1 to ICGx5. Layout may size a gate up to ICGx5, which
# it needs to drive a macro clock pin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_ASAP7* DFFHQx4* DFFLQx4*

# Synthesis
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
# High effort builds at medium as well and keeps the better netlist. At 740.74 ps it gave 3.2%
# fewer cells and 1.0% less area than medium, for about a minute more.
SYNTH_EFFORT ?= high

synth: $(SYNTH_NETLIST)

# Synthesis and the layout stages read the constraints with CORE_PERIOD set to the layout's
# period. Its stamp is rewritten only when the value changes, so they are redone only then.
LAYOUT_PERIOD_STAMP = $(FLOW_BUILD)/stamps/layout_period

$(LAYOUT_PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(LAYOUT_PERIOD) | cmp -s - $@ || echo $(LAYOUT_PERIOD) > $@

FORCE:

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc $(LAYOUT_PERIOD_STAMP) tools/synth.tcl macros/frc_pll_ss.lib macros/frc_pll.lef
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	FLOW_HOME=$(FLOW_HOME) CORE_PERIOD=$(LAYOUT_PERIOD) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Layout through OpenROAD-flow-scripts, with laypnr as its OpenROAD
# The netlist goes straight into the flow's results, and the flow is told with -o to take it as
# made: otherwise every call would run its copy step and then every stage again. A new netlist,
# constraint or layout script clears the old results first. The platform sets DONT_USE_CELLS
# itself, so the list is given on make's command line.
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
ORFS_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
ORFS = CORE_PERIOD=$(LAYOUT_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" -o $(ORFS_NETLIST) -o $(ORFS_RESULTS)/1_2_yosys.sdc

# laypnr's own clock tree options: a bound on skew, without which its tree builder spends
# skew on timing, and no copies of the PLL clock gate and the root muxes.
CTS_TOOL_ARGS = -max_skew 30 -no_gate_clones

# Inputs of each stage. A stage is redone, with every later one, when the content of its
# inputs changes; the sums of the inputs that made the present results are kept in stamps.
# The flow's own database of the netlist, 1_synth.odb, goes with the floorplan: the flow takes
# the copied netlist as made and would otherwise keep the database of an earlier netlist.
FLOW_STAGES = floorplan place cts route finish
STAGE_INPUTS_floorplan = $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk flow/outline.tcl flow/l_shape.tcl \
	flow/pins.tcl flow/macros.tcl flow/ref_clk.tcl flow/taps.tcl flow/pdn.tcl flow/rail_lines.tcl flow/supply_pins.tcl flow/set_rc.tcl \
	flow/scan_swap.tcl macros/frc_pll.lef macros/frc_pll_ss.lib macros/frc_pll_ff.lib
STAGE_INPUTS_place = tools/repair_options.tcl flow/scan_stitch.tcl flow/test_port_buffers.tcl \
	flow/place_repair.tcl flow/clock_net.tcl
STAGE_INPUTS_cts = flow/cts_roots.tcl flow/cts_repair.tcl tools/clock_parasitics.tcl \
	flow/test_clock.tcl flow/test_modes.tcl flow/test_mode_tree.tcl constraints/bypass.sdc constraints/shift.sdc
STAGE_INPUTS_route = $(wildcard flow/route_*.tcl) flow/global_route.tcl flow/power_recovery.tcl tools/route_repair.tcl
STAGE_INPUTS_finish = $(wildcard flow/final_*.tcl)
STAGE_SETTINGS = $(DONT_USE) $(CTS_TOOL_ARGS) $(LAYOUT_PERIOD)
STAGE_STAMPS = $(FLOW_BUILD)/stamps
STAGED_SCRIPTS = $(foreach stage,$(FLOW_STAGES),$(filter flow/%.tcl,$(STAGE_INPUTS_$(stage))))
REPORT_SCRIPTS = flow/picture.py flow/placement_figures.tcl flow/write_views.tcl

flow-inputs: $(SYNTH_NETLIST)
	@unlisted="$(filter-out $(STAGED_SCRIPTS) $(REPORT_SCRIPTS),$(wildcard flow/*.tcl flow/*.py))"; \
	  [ -z "$$unlisted" ] || { echo "flow scripts in no stage: $$unlisted"; exit 1; }
	@mkdir -p $(STAGE_STAMPS) $(ORFS_RESULTS)
	@stale=0; inputs=""; \
	$(foreach stage,$(FLOW_STAGES),\
	  inputs="$$inputs $(STAGE_INPUTS_$(stage))"; \
	  sum=$$( { cat $$inputs; echo "$(STAGE_SETTINGS)"; } | md5sum | cut -d' ' -f1); \
	  if [ $$stale = 1 ] || [ "$$sum" != "$$(cat $(STAGE_STAMPS)/$(stage) 2>/dev/null)" ]; then \
	    stale=1; echo "flow: $(stage) and later stages redone"; \
	    $(if $(filter floorplan,$(stage)),rm -f $(ORFS_RESULTS)/1_synth.*;) \
	    $(ORFS) clean_$(stage) > /dev/null; echo $$sum > $(STAGE_STAMPS)/$(stage); \
	  fi;) \
	cmp -s $(SYNTH_NETLIST) $(ORFS_NETLIST) || cp $(SYNTH_NETLIST) $(ORFS_NETLIST); \
	cmp -s constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc || cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: flow-inputs
	$(ORFS) floorplan

place: flow-inputs
	$(ORFS) place

# Placed DEF and netlist, for the early sign-off check, the floorplan check and equivalence
PLACED_DEF = $(FLOW_BUILD)/$(DESIGN_NAME)_placed.def
PLACED_NETLIST = $(FLOW_BUILD)/$(DESIGN_NAME)_placed.v

placed-def: place
	echo 'read_db $(ORFS_RESULTS)/3_place.odb; write_def $(PLACED_DEF); write_verilog $(PLACED_NETLIST)' \
	  > $(FLOW_BUILD)/write_placed.tcl
	$(LAYPNR) -exit $(FLOW_BUILD)/write_placed.tcl > $(FLOW_BUILD)/write_placed.log 2>&1

# The floorplan check reads the placed DEF in OpenROAD.
LAYOUT_SHELL = FLOORPLAN_DEF=$(PLACED_DEF) SCAN_CHAIN_FILE=$(ORFS_RESULTS)/scan_chains.txt FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit

# Clock trees, routing, and the final database, netlist and GDS
cts: flow-inputs
	$(ORFS) cts

grt: flow-inputs
	$(ORFS) grt

route: flow-inputs
	$(ORFS) route

final: flow-inputs
	$(ORFS) finish

gds: flow-inputs
	$(ORFS) gds

# Final DEF, netlist, GDS and extracted parasitics for sign-off and the project's checks
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN_NAME).spef

final-views: final
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.spef $(FINAL_SPEF)

.PHONY: synth flow-inputs floorplan place placed-def cts grt route final gds final-views

# Every tool of this folder must be on the PATH before a run starts.
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tool-check
