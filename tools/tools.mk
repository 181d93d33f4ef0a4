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
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4

# Slow-corner libraries, as synthesis and the equivalence check read them
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46,\
	$(ASAP7_LIB)/$(macro).lib) $(CURDIR)/macros/frc_pll_ss.lib

# Cells that neither synthesis nor layout may use
# DFFHQx4 has no scan twin; the platform bars the smallest cells and the scan cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Synthesis
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_EFFORT ?= medium

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl macros/frc_pll_ss.lib macros/frc_pll.lef
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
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
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	-o $(ORFS_NETLIST) -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(ORFS_NETLIST): $(SYNTH_NETLIST) constraints/func.sdc $(wildcard flow/*)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: $(ORFS_NETLIST)
	$(ORFS) floorplan

place: $(ORFS_NETLIST)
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

.PHONY: synth floorplan place placed-def

# Every tool of this folder must be on the PATH before a run starts.
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tool-check
