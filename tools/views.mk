# Hand-off views of the routed block, from the router's database

VIEWS_DB ?= $(ORFS_RESULTS)/6_final.odb
VIEWS_PARASITICS ?= $(ORFS_RESULTS)/6_final.spef
VIEWS_GDS ?= $(ORFS_RESULTS)/6_final.gds
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = slow fast typical
VIEWS_STEM = $(VIEWS_DIR)/$(DESIGN_NAME)

# Libraries of each corner
# The memories have only a typical view, which serves every corner.
corner_cell_libs = $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MEMORY_VIEWS = $(filter-out %/frc_pll_ss.lib,$(MACRO_LIBS))
VIEWS_LIBS_slow = $(call corner_cell_libs,SS) $(MEMORY_VIEWS) $(CURDIR)/macros/frc_pll_ss.lib
VIEWS_LIBS_fast = $(call corner_cell_libs,FF) $(MEMORY_VIEWS) $(CURDIR)/macros/frc_pll_ff.lib
VIEWS_LIBS_typical = $(call corner_cell_libs,TT) $(MEMORY_VIEWS) $(CURDIR)/macros/frc_pll_tt.lib

VIEWS_MODELS = $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib) \
	$(VIEWS_STEM)_1350.sdc
VIEWS_FILES = $(VIEWS_MODELS) $(VIEWS_STEM).gds $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef)

# The flow makes the default database first. One named on the command line is taken as it is.
VIEWS_FLOW = $(if $(filter $(ORFS_RESULTS)/6_final.odb,$(VIEWS_DB)),final)

views: $(VIEWS_FLOW)
	$(MAKE) --no-print-directory views-files

views-files: $(VIEWS_FILES)
	ls -l $(VIEWS_FILES)

views-models: $(VIEWS_MODELS)
	ls -l $(VIEWS_MODELS)

# Constraints for the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the models are
# written from func.sdc without its set_driving_cell commands.
VIEWS_SDC = $(VIEWS_WORK)/func_model.sdc

$(VIEWS_SDC): constraints/func.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { dropping = 1 } dropping { dropping = /\\$$/; next } { print }' $< > $@.tmp
	@! grep -n set_driving_cell $@.tmp || { echo "$<: set_driving_cell inside another command"; rm $@.tmp; exit 1; }
	mv $@.tmp $@

# One router session a step
VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/write_views.tcl
VIEWS_INPUTS = $(VIEWS_DB) flow/write_views.tcl flow/set_rc.tcl

$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=abstract VIEWS_LEF=$(VIEWS_STEM).lef VIEWS_NETLIST=$(VIEWS_STEM).v $(VIEWS_SESSION) \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	grep -h "^abstract check" $(VIEWS_WORK)/abstract.log

# The slow session also writes the hand-off SDC, with its port delays against the
# reference registers of the layout.
$(VIEWS_STEM)_slow.lib $(VIEWS_STEM).sdc &: $(VIEWS_INPUTS) $(VIEWS_SDC) $(filter-out placement,$(VIEWS_PARASITICS))
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=slow VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_LIBERTY=$(VIEWS_STEM)_slow.lib \
	  VIEWS_CONSTRAINTS=$(VIEWS_STEM).sdc $(VIEWS_SESSION) \
	  > $(VIEWS_WORK)/slow.log 2>&1 || { tail -20 $(VIEWS_WORK)/slow.log; exit 1; }

# The 1350 MHz grade: the hand-off SDC again, with the grade's core period in the constraints.
# The session writes the slow model as well, which must equal the one of the 1188 MHz grade,
# since the models carry no clock period. The three models then serve both grades.
$(VIEWS_STEM)_1350.sdc: $(VIEWS_STEM)_slow.lib $(VIEWS_INPUTS) $(VIEWS_SDC) $(filter-out placement,$(VIEWS_PARASITICS))
	mkdir -p $(VIEWS_WORK)
	CORE_PERIOD=740.74 VIEWS_STEP=slow VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_LIBERTY=$(VIEWS_WORK)/slow_1350.lib \
	  VIEWS_CONSTRAINTS=$@ $(VIEWS_SESSION) \
	  > $(VIEWS_WORK)/slow_1350.log 2>&1 || { tail -20 $(VIEWS_WORK)/slow_1350.log; exit 1; }
	cmp $(VIEWS_WORK)/slow_1350.lib $(VIEWS_STEM)_slow.lib || { echo "the slow model differs at 740.74 ps"; rm $@; exit 1; }

$(VIEWS_STEM)_%.lib: $(VIEWS_INPUTS) $(VIEWS_SDC) $(filter-out placement,$(VIEWS_PARASITICS))
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_LIBERTY=$@ $(VIEWS_SESSION) \
	  > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# GDS and parasitics as the flow made them
# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction.
$(VIEWS_STEM).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_STEM)_%.spef: $(VIEWS_PARASITICS)
	mkdir -p $(@D)
	cp $< $@

.PHONY: views views-files views-models
