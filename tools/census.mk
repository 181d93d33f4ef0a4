# Hold cell, power and threshold census of a routed database, with poppy for the workload runs

# Database and sources
# The release being laid out by default. An earlier layout is named on make's command line
# together with the sources it was built from, whose rtl/, tb/, macros/ and tests/cases serve
# the workload runs.
CENSUS_DEF ?= $(FINAL_DEF)
CENSUS_NETLIST ?= $(FINAL_NETLIST)
CENSUS_SPEF ?= $(FINAL_SPEF)
CENSUS_SOURCES ?= .
CENSUS_DIR ?= build/census
CENSUS_JOBS ?= 4
CENSUS_TIMEOUT ?= 3600

CENSUS_GATE_DIR = $(CENSUS_DIR)/gate
CENSUS_RTL_DIR = $(CENSUS_DIR)/rtl
CENSUS_MODES = func bypass shift
CENSUS_BENCH = $(addprefix $(CENSUS_SOURCES)/tb/,frc_bench_hold_check.sv frc_bench_source.sv frc_bench_sink.sv \
	frc_bench_ring.sv matapedia_frc_tb.sv)
CENSUS_MODELS = $(CENSUS_SOURCES)/macros/frc_pll_model.sv $(sort $(wildcard $(CENSUS_SOURCES)/macros/models/*.sv))
CENSUS_RTL = $(CENSUS_SOURCES)/rtl/frc_pkg.sv \
	$(filter-out %/frc_pkg.sv %/frc_pll.sv,$(sort $(wildcard $(CENSUS_SOURCES)/rtl/*.sv)))
CENSUS_RUN = +test=workload +cases=$(CENSUS_SOURCES)/tests/cases +period_ns=$(BENCH_PERIOD)

# Each OpenROAD session reads the database afresh and runs on one thread, so that
# CENSUS_JOBS sessions side by side use that many cores.
CENSUS_SESSION = CENSUS_DEF=$(CENSUS_DEF) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_OUT=$(CENSUS_DIR) FLOW_HOME=$(FLOW_HOME) \
	timeout $(CENSUS_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit

# A session must exit 0 and leave its own CSV behind.
define census_session
	@mkdir -p $(CENSUS_DIR)
	rm -f $(2)
	$(1) > $(3) 2>&1; status=$$?; \
	  grep -E '^(Error|\[ERROR)' $(3) | head -n 5; \
	  [ $$status = 0 ] && [ -s $(2) ] || { echo "census: $(3) ended without $(2)"; exit 1; }
endef

# Gate-level workload run on the routed netlist, for the switching activity
$(CENSUS_GATE_DIR)/matapedia_frc.v: $(CENSUS_NETLIST) runs/census/sim_netlist.py
	mkdir -p $(CENSUS_GATE_DIR)
	python3 runs/census/sim_netlist.py $(CENSUS_NETLIST) $@

$(CENSUS_GATE_DIR)/obj/bench: $(CENSUS_GATE_DIR)/matapedia_frc.v runs/census/saif_dump.sv $(CENSUS_MODELS) $(CENSUS_BENCH)
	printf '%s\n' $(CENSUS_GATE_DIR)/matapedia_frc.v runs/census/saif_dump.sv $(CENSUS_MODELS) $(CENSUS_BENCH) \
	  $(addprefix -v ,$(BENCH_CELLS)) > $(CENSUS_GATE_DIR)/files.f
	$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -j 1 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module matapedia_frc_tb -Mdir $(CENSUS_GATE_DIR)/obj -o bench -f $(CENSUS_GATE_DIR)/files.f \
	  > $(CENSUS_GATE_DIR)/build.log 2>&1 || { grep -m 20 -i error $(CENSUS_GATE_DIR)/build.log; exit 1; }

$(CENSUS_GATE_DIR)/workload.saif: $(CENSUS_GATE_DIR)/obj/bench
	rm -f $@
	@failed=0; \
	timeout $(CENSUS_TIMEOUT) $(CENSUS_GATE_DIR)/obj/bench +verilator+rand+reset+2 $(CENSUS_RUN) +saif=$@ \
	  > $(CENSUS_GATE_DIR)/workload.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(CENSUS_GATE_DIR)/workload.log,$$status); \
	  [ $$failed = 0 ] && [ -s $@ ] || { echo "census: the gate-level workload run failed"; rm -f $@; exit 1; }

# Registers that hold through a mux, their banks and enables, from the routed netlist
CENSUS_BANK_DIR = $(CENSUS_DIR)/banks
CENSUS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CENSUS_LIBERTY = $(foreach vt,RVT LVT SLVT,$(CENSUS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(CENSUS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz $(CENSUS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(CENSUS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(CENSUS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
	$(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46,$(CENSUS_LIB_DIR)/$(macro).lib) \
	macros/frc_pll_tt.lib

$(CENSUS_BANK_DIR)/bank_registers.csv: $(CENSUS_NETLIST) runs/census/banks.py
	mkdir -p $(CENSUS_BANK_DIR)
	rm -f $@
	timeout $(CENSUS_TIMEOUT) python3 runs/census/banks.py $(CENSUS_NETLIST) --liberty $(CENSUS_LIBERTY) \
	  --out $(CENSUS_BANK_DIR) --bind $(CENSUS_BANK_DIR)/register_binds.sv > $(CENSUS_BANK_DIR)/banks.log 2>&1 \
	  || { tail -n 5 $(CENSUS_BANK_DIR)/banks.log; rm -f $@; exit 1; }

# Gate-level workload run with a counter on every such register and clock gate cell, without the
# activity dump
CENSUS_ENABLE_DIR = $(CENSUS_DIR)/enables

$(CENSUS_ENABLE_DIR)/obj/bench: $(CENSUS_BANK_DIR)/bank_registers.csv $(CENSUS_GATE_DIR)/matapedia_frc.v runs/census/register_counts.sv \
	$(CENSUS_MODELS) $(CENSUS_BENCH)
	mkdir -p $(CENSUS_ENABLE_DIR)
	printf '%s\n' $(CENSUS_GATE_DIR)/matapedia_frc.v runs/census/register_counts.sv $(CENSUS_BANK_DIR)/register_binds.sv \
	  $(CENSUS_MODELS) $(CENSUS_BENCH) $(addprefix -v ,$(BENCH_CELLS)) > $(CENSUS_ENABLE_DIR)/files.f
	$(POPPY) verilate --binary --timing -j 1 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module matapedia_frc_tb -Mdir $(CENSUS_ENABLE_DIR)/obj -o bench -f $(CENSUS_ENABLE_DIR)/files.f \
	  > $(CENSUS_ENABLE_DIR)/build.log 2>&1 || { grep -m 20 -i error $(CENSUS_ENABLE_DIR)/build.log; exit 1; }

# The counts follow the bench's last line, as in the RTL run.
$(CENSUS_ENABLE_DIR)/workload.log: $(CENSUS_ENABLE_DIR)/obj/bench
	rm -f $@
	timeout $(CENSUS_TIMEOUT) $(CENSUS_ENABLE_DIR)/obj/bench +verilator+rand+reset+2 $(CENSUS_RUN) > $@.partial 2>&1; \
	  status=$$?; \
	  [ $$status = 0 ] && grep -q '^BENCH PASS$$' $@.partial && grep -q '^CENSUS register ' $@.partial \
	  && grep -q '^CENSUS clock_gate ' $@.partial \
	  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^Error' $@.partial \
	  || { echo "census: the gate-level enable run failed, see $@.partial"; exit 1; }
	mv $@.partial $@

# RTL workload run with the census modules bound in
# Their counts follow the bench's last line, so the bench's own verdict can't be used here.
$(CENSUS_RTL_DIR)/workload.log: runs/census/census.sv $(CENSUS_RTL) $(CENSUS_MODELS) $(CENSUS_BENCH)
	mkdir -p $(CENSUS_RTL_DIR)
	printf '%s\n' $(CENSUS_RTL) $(CENSUS_MODELS) $(CENSUS_BENCH) runs/census/census.sv \
	  $(addprefix -v ,$(BENCH_CELLS)) > $(CENSUS_RTL_DIR)/files.f
	timeout $(CENSUS_TIMEOUT) $(POPPY) sim -f $(CENSUS_RTL_DIR)/files.f --top matapedia_frc_tb --timescale 1ns/1ps \
	  --cache $(CENSUS_RTL_DIR)/cache $(CENSUS_RUN) > $@.partial 2>&1; status=$$?; \
	  [ $$status = 0 ] && grep -q '^BENCH PASS$$' $@.partial && grep -q '^CENSUS ' $@.partial \
	  && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^Error' $@.partial \
	  || { echo "census: the RTL workload run failed, see $@.partial"; exit 1; }
	mv $@.partial $@

# Timing and power sessions
$(CENSUS_DIR)/hold_paths_%.csv: $(CENSUS_DEF) $(CENSUS_SPEF) runs/census/hold_paths.tcl runs/census/session.tcl
	$(call census_session,CENSUS_MODE=$* $(CENSUS_SESSION) runs/census/hold_paths.tcl,$@,$(CENSUS_DIR)/hold_$*.log)

$(CENSUS_DIR)/cells.csv: $(CENSUS_DEF) $(CENSUS_SPEF) runs/census/cell_census.tcl runs/census/session.tcl
	rm -f $@
	$(call census_session,$(CENSUS_SESSION) runs/census/cell_census.tcl,$(CENSUS_DIR)/registers.csv,$(CENSUS_DIR)/cells.log)
	[ -s $@ ]

# OpenSTA's SAIF reader refuses a hyphen inside a name, which some clock tree buffers have
# (clkbuf_gate_line_-2). Such names are joined with an underscore in a copy, so those few pins
# stay unannotated and power.tcl counts them.
$(CENSUS_GATE_DIR)/workload_read.saif: $(CENSUS_GATE_DIR)/workload.saif
	sed -E 's/([A-Za-z0-9_])-([A-Za-z0-9_])/\1_\2/g' $< > $@.partial
	mv $@.partial $@

CENSUS_POWER_SESSION = CENSUS_SAIF=$(CENSUS_GATE_DIR)/workload_read.saif CENSUS_SAIF_SCOPE=matapedia_frc_tb/dut $(CENSUS_SESSION)

$(CENSUS_DIR)/power_instances.csv: $(CENSUS_DEF) $(CENSUS_SPEF) $(CENSUS_GATE_DIR)/workload_read.saif runs/census/power.tcl \
	runs/census/session.tcl
	$(call census_session,$(CENSUS_POWER_SESSION) runs/census/power.tcl,$@,$(CENSUS_DIR)/power.log)

# Hold cells of each stage database, read by laypnr, since OpenROAD can't read them
CENSUS_STAGE_DIR ?= $(ORFS_RESULTS)
CENSUS_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final

$(CENSUS_DIR)/stages/%.csv: $(CENSUS_STAGE_DIR)/%.odb runs/census/hold_stage.tcl
	mkdir -p $(CENSUS_DIR)/stages
	rm -f $@
	CENSUS_STAGE_DB=$< CENSUS_STAGE_OUT=$@ timeout $(CENSUS_TIMEOUT) $(LAYPNR) -threads 1 -exit runs/census/hold_stage.tcl \
	  > $(CENSUS_DIR)/stages/$*.log 2>&1; [ -s $@ ] || { tail -n 5 $(CENSUS_DIR)/stages/$*.log; exit 1; }

# Register banks with their duty, slack and input port paths, for the clock gating
# register_banks.csv is written last and atomically, since other work waits on it.
$(CENSUS_DIR)/register_banks.csv: $(CENSUS_BANK_DIR)/bank_registers.csv $(CENSUS_ENABLE_DIR)/workload.log \
	$(CENSUS_DIR)/cells.csv runs/census/bank_table.py
	python3 runs/census/bank_table.py $(CENSUS_DIR) --banks $(CENSUS_BANK_DIR) --counts $(CENSUS_ENABLE_DIR)/workload.log

# Clock gate cells with the edges they pass and the registers behind them
$(CENSUS_DIR)/register_clock_gates.csv: $(CENSUS_BANK_DIR)/bank_registers.csv $(CENSUS_ENABLE_DIR)/workload.log \
	$(CENSUS_DIR)/cells.csv $(CENSUS_RTL_DIR)/workload.log runs/census/gate_table.py runs/census/bank_table.py
	python3 runs/census/gate_table.py $(CENSUS_DIR) --gates $(CENSUS_BANK_DIR)/clock_gate_cells.csv \
	  --counts $(CENSUS_ENABLE_DIR)/workload.log --rtl-counts $(CENSUS_RTL_DIR)/workload.log

CENSUS_TABLES = $(foreach stage,$(CENSUS_STAGES),$(CENSUS_DIR)/stages/$(stage).csv) $(foreach mode,$(CENSUS_MODES),$(CENSUS_DIR)/hold_paths_$(mode).csv) $(CENSUS_DIR)/cells.csv \
	$(CENSUS_DIR)/power_instances.csv $(CENSUS_RTL_DIR)/workload.log $(CENSUS_DIR)/register_banks.csv \
	$(CENSUS_DIR)/register_clock_gates.csv

# Flavour changes in the clock trees on the routed layout
# The core clock spread trim and the routed test clock balance print each change in the flow's
# route log. A layout built elsewhere is named with its log in CENSUS_ROUTE_LOG.
CENSUS_ROUTE_LOG ?= $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/base/5_2_route.log

$(CENSUS_DIR)/clock_flavours.txt: $(CENSUS_ROUTE_LOG)
	mkdir -p $(CENSUS_DIR)
	awk 'BEGIN { printf "%-18s %-44s %-22s %s\n", "step", "instance", "from", "to" } \
	  /^routed core clock: flavour change / { printf "%-18s %-44s %-22s %s\n", "core clock trim", $$6, $$7, $$8; n++ } \
	  /^routed test clock: flavour change / { printf "%-18s %-44s %-22s %s\n", "test clock balance", $$6, $$7, $$8; n++ } \
	  /^routed test clock: delay cell added / { printf "%-18s %-44s %-22s %s\n", "test clock balance", $$7, "(new)", $$8; n++ } \
	  /^routed test clock: delay cell removed / { printf "%-18s %-44s %-22s %s\n", "test clock balance", $$7, $$8, "(removed)"; n++ } \
	  END { printf "%d changes\n", n }' $< > $@.partial
	grep -q '^routed core clock: .* flavour changes in ' $< \
	  || { echo "census: $< holds no run of the core clock spread trim"; rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(CENSUS_DIR)/summary.txt: $(CENSUS_TABLES) $(CENSUS_DIR)/clock_flavours.txt runs/census/census_report.py
	python3 runs/census/census_report.py $(CENSUS_DIR) --census-log $(CENSUS_RTL_DIR)/workload.log \
	  --stages $(CENSUS_DIR)/stages --liberty-dir $(CENSUS_LIB_DIR) > $(CENSUS_DIR)/report.log \
	  || { tail -n 5 $(CENSUS_DIR)/report.log; exit 1; }
	{ echo "Clock tree flavour changes on the routed layout, from $(CENSUS_ROUTE_LOG)"; \
	  cat $(CENSUS_DIR)/clock_flavours.txt; } | tee -a $(CENSUS_DIR)/report.log >> $@
	@echo "census: $(CENSUS_DEF), tables in $(CENSUS_DIR)"

# At most CENSUS_JOBS sessions and runs at a time
census:
	$(MAKE) --no-print-directory -j $(CENSUS_JOBS) $(CENSUS_DIR)/summary.txt
	cat $(CENSUS_DIR)/summary.txt

.PHONY: census
