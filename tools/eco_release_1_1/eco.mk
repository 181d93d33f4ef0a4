# Peak floor ECO on the routed 1.0 database: gatesyn for the patch logic and the patched
# design, laypnr for the ECO stage, and the flow's final report and GDS of its result

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_FLOW_BUILD = $(ECO_DIR)/flow
ECO_SYNTH_NETLIST = $(ECO_FLOW_BUILD)/synth/$(DESIGN_NAME).v

# Patched design, synthesized as the 1.0 design is
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Patch logic at the slow corner, from the design's cells and with no port buffers, since its
# ports are nets inside the block
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PATCH_NETLIST = $(ECO_PATCH_DIR)/frc_eco_peak_floor.v
ECO_PERIOD_PS = 842
GATESYN_DONT_USE = $(foreach cell,$(DONT_USE),--dont-use '$(cell)')

$(ECO_PATCH_NETLIST): eco/peak_floor_patch.sv $(SLOW_CELL_LIBS)
	mkdir -p $(@D)
	$(GATESYN) --top frc_eco_peak_floor $(addprefix --lib ,$(SLOW_CELL_LIBS)) $(GATESYN_DONT_USE) \
	  --period $(ECO_PERIOD_PS) --no-port-buffers --threads $(SYNTH_THREADS) -o $@ $< \
	  > $(ECO_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_PATCH_DIR)/synth.log

# New cells of the change
# Flat synthesis rebuilds the whole design, so the count of the patched netlist against the
# 1.0 netlist is noise. The two modules that the change touches are synthesized alone, before
# and after, and the difference is the count of new cells.
ECO_COUNT_DIR = $(ECO_DIR)/count
ECO_COUNT_MODULES = frc_registers frc_peak_tests

eco-new-cells: eco-source
	mkdir -p $(ECO_COUNT_DIR)
	@total=0; \
	for module in $(ECO_COUNT_MODULES); do \
	  for side in base patched; do \
	    files="$(RTL_FILES)"; [ $$side = patched ] && files="$(ECO_RTL_FILES)"; \
	    $(GATESYN) --top $$module $(addprefix --lib ,$(SLOW_CELL_LIBS)) $(GATESYN_DONT_USE) \
	      --period $(ECO_PERIOD_PS) --threads $(SYNTH_THREADS) -o $(ECO_COUNT_DIR)/$${module}_$$side.v $$files \
	      > $(ECO_COUNT_DIR)/$${module}_$$side.log 2>&1 || { tail -5 $(ECO_COUNT_DIR)/$${module}_$$side.log; exit 1; }; \
	    cells=$$(sed -n 's/.*FLOW-040\] \([0-9]*\) cells.*/\1/p' $(ECO_COUNT_DIR)/$${module}_$$side.log); \
	    [ -n "$$cells" ] || { echo "no cell count for $$module $$side"; exit 1; }; \
	    eval $${side}=$$cells; \
	  done; \
	  echo "$$module: $$base cells in 1.0, $$patched patched, $$((patched - base)) new"; \
	  total=$$((total + patched - base)); \
	done; \
	echo "new cells: $$total" | tee $(ECO_COUNT_DIR)/new_cells.txt

# The ECO stage
# It starts from the 1.0 routed database and stops unless the sign-off figures of that database
# equal the 1.0 record. Like the flow's stages it is redone when the content of its inputs
# changes.
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/eco
ECO_START_DB = $(ORFS_RESULTS)/6_final.odb
ECO_START_REPORT ?= build/signoff/full/report.json
ECO_STAGE_DB = $(ECO_RESULTS)/6_1_fill.odb
ECO_STAGE_INPUTS = $(ECO_START_DB) $(ECO_PATCH_NETLIST) flow/eco_peak_floor.tcl tools/eco_follow.tcl \
	flow/set_rc.tcl $(ORFS_RESULTS)/scan_chains.txt
ECO_THREADS ?= $(LAYOUT_THREADS)
ECO_LOG_DIR = $(ECO_DIR)/stage
FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

eco-start-check: final-views
	python3 eco/start_check.py --report $(ECO_START_REPORT) --record runs/signoff.csv \
	  --name $(DESIGN_NAME) --def $(FINAL_DEF)

eco-stage: $(ECO_PATCH_NETLIST) eco-start-check
	@mkdir -p $(ECO_RESULTS) $(ECO_LOG_DIR)
	@sum=$$(cat $(ECO_STAGE_INPUTS) | md5sum | cut -d' ' -f1); \
	if [ -f $(ECO_STAGE_DB) ] && [ "$$sum" = "$$(cat $(ECO_LOG_DIR)/stamp 2> /dev/null)" ]; then \
	  echo "eco: stage inputs unchanged"; exit 0; fi; \
	rm -f $(ECO_LOG_DIR)/stamp $(ECO_RESULTS)/6_*; \
	start=$$(date +%s); \
	ECO_START_DB=$(ECO_START_DB) ECO_PATCH_NETLIST=$(ECO_PATCH_NETLIST) ECO_RESULT_DB=$(ECO_STAGE_DB) \
	ECO_CHAINS_IN=$(ORFS_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	ECO_REPORT_DIR=$(ECO_LOG_DIR) ECO_SDC=$(ORFS_RESULTS)/6_final.sdc \
	ECO_SLOW_LIBS="$(VIEWS_LIBS_slow)" ECO_FAST_LIBS="$(VIEWS_LIBS_fast)" \
	LAYER_PARASITICS_FILE=flow/set_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_THREADS=$(ECO_THREADS) \
	ECO_FOLLOW_TCL=tools/eco_follow.tcl FILL_CELLS="$(FILL_CELLS)" \
	$(LAYPNR) -exit flow/eco_peak_floor.tcl > $(ECO_LOG_DIR)/eco.log 2>&1 \
	  || { grep -e "^ECO" -e "Error" $(ECO_LOG_DIR)/eco.log | tail -20; exit 1; }; \
	echo "eco: stage took $$(( $$(date +%s) - start )) s"; \
	grep "^ECO:" $(ECO_LOG_DIR)/eco.log; \
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	echo $$sum > $(ECO_LOG_DIR)/stamp

# Final report, database, netlist, parasitics and GDS of the ECO, by the flow's own steps
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_FINAL_SPEF = $(ECO_FINAL_DIR)/$(DESIGN_NAME).spef
ECO_CHAINS = $(ECO_FINAL_DIR)/scan_chains.txt

eco-final: eco-stage
	@if [ -f $(ECO_FINAL_DEF) ] && [ "$$(cat $(ECO_LOG_DIR)/stamp)" = "$$(cat $(ECO_FINAL_DIR)/stamp 2> /dev/null)" ]; then \
	  echo "eco: final views unchanged"; exit 0; fi; \
	rm -f $(ECO_FINAL_DIR)/stamp; \
	$(ECO_ORFS) do-6_report > $(ECO_LOG_DIR)/final_report.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/final_report.log; exit 1; }; \
	$(ECO_ORFS) do-gds > $(ECO_LOG_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/gds.log; exit 1; }; \
	mkdir -p $(ECO_FINAL_DIR); \
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF); \
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST); \
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS); \
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_SPEF); \
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_CHAINS); \
	cp $(ECO_LOG_DIR)/stamp $(ECO_FINAL_DIR)/stamp

# Hand-off views of the ECO
ECO_VIEWS_DIR = $(ECO_DIR)/views

eco-views: eco-final
	$(MAKE) --no-print-directory views-files VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_PARASITICS=$(ECO_RESULTS)/6_final.spef VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_DIR=$(ECO_VIEWS_DIR)

.PHONY: eco-synth eco-new-cells eco-start-check eco-stage eco-final eco-views
