# Top-level testbench of matapedia_frc

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 1.0
BENCH_THREADS ?= 2
VERILATOR ?= verilator

# The PLL stub in rtl/ is replaced by the macro's behavioural model.
BENCH_RTL = rtl/frc_pkg.sv \
	$(filter-out rtl/frc_pkg.sv rtl/frc_pll.sv,$(sort $(wildcard rtl/*.sv))) \
	macros/frc_pll_model.sv \
	$(sort $(wildcard macros/models/*.sv))
BENCH_SOURCES = tb/frc_bench_hold_check.sv tb/frc_bench_source.sv tb/frc_bench_sink.sv \
	tb/frc_bench_ring.sv tb/matapedia_frc_tb.sv
BENCH_CASES = $(wildcard tests/cases/*.hex)

# kit cells instantiated by the wrappers, read as libraries from the platform
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v)

# One run per entry, plusargs joined by ':'; +period_ns is added last.
BENCH_RUNS = test=workload test=periodic test=stalls:seed=3 test=reset_core test=reset_fab \
	test=reset_ring test=pll_relock test=malformed test=frames test=ring test=bypass test=slow_core \
	test=peak_floor

BENCH_BINARY = $(BENCH_DIR)/obj/matapedia_frc_tb

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
# Lines starting with "- " are the simulator's closing report.
define bench_verdict
	log=$(1); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$(2)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^Error' $$log; \
	then echo "PASS $$(basename $$log .log)"; \
	else echo "FAIL $$(basename $$log .log): $$(grep -m 3 -e 'BENCH ERROR' -e 'Error' $$log | tr '\n' ' ')"; failed=1; fi
endef

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/obj
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module matapedia_frc_tb -Mdir $(BENCH_DIR)/obj -o matapedia_frc_tb \
	  $(BENCH_RTL) $(BENCH_SOURCES) $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 -e '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY) $(BENCH_CASES)
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  args=$$(echo +$$run | sed 's/:/ +/g'); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/logs/$$name.log,$$status); \
	done; \
	exit $$failed

.PHONY: bench

# Runs of the 1350 MHz grade
# They are read from design_1350.json, each with +mult=50, and share the bench binary and its
# log folder, where their names keep them apart.
BENCH_1350_DESIGN = design_1350.json
BENCH_1350_RUNS = $(shell python3 -c 'import json, sys; \
	print(" ".join(run[1:].replace(" +", ":") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(BENCH_1350_DESIGN))

bench-1350:
	@[ -n "$(BENCH_1350_RUNS)" ] || { echo "FAIL bench-1350: no runs read from $(BENCH_1350_DESIGN)"; exit 1; }
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_1350_RUNS)"
	@grep '^FIGURE' $(BENCH_DIR)/logs/test=workload,mult=50.log

.PHONY: bench-1350

# Workload at the other legal path counts
# The bench never overrides the design's parameters, so the top is copied with another default.
BENCH_OTHER_PATHS ?= 3 4

bench-paths: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CASES)
	@failed=0; \
	for paths in $(BENCH_OTHER_PATHS); do \
	  folder=$(BENCH_DIR)/paths$$paths; \
	  mkdir -p $$folder; \
	  sed 's/parameter int TRANSFORM_PATHS = 2/parameter int TRANSFORM_PATHS = '$$paths'/' rtl/matapedia_frc.sv > $$folder/matapedia_frc.sv; \
	  grep -q "TRANSFORM_PATHS = $$paths" $$folder/matapedia_frc.sv || { echo "FAIL paths=$$paths: default not replaced"; exit 1; }; \
	  $(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module matapedia_frc_tb -Mdir $$folder/obj -o matapedia_frc_tb \
	    $(filter-out rtl/matapedia_frc.sv,$(BENCH_RTL)) $$folder/matapedia_frc.sv $(BENCH_SOURCES) \
	    $(addprefix -v ,$(BENCH_CELLS)) > $$folder/build.log 2>&1 \
	    || { grep -m 20 -e '%Error' $$folder/build.log; exit 1; }; \
	  $$folder/obj/matapedia_frc_tb +test=workload +period_ns=$(BENCH_PERIOD) > $$folder/workload.log 2>&1; \
	  status=$$?; \
	  grep '^FIGURE' $$folder/workload.log | sed "s/^/paths=$$paths /"; \
	  $(call bench_verdict,$$folder/workload.log,$$status); \
	done; \
	exit $$failed

.PHONY: bench-paths
