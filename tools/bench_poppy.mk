# Top-level testbench runs in Poppy, on the file list and runs of tb/bench.mk

POPPY ?= poppy

bench-poppy: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CASES)
	mkdir -p $(BENCH_DIR)/poppy/logs
	printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  args=$$(echo +$$run | sed 's/:/ +/g'); \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top matapedia_frc_tb --timescale 1ns/1ps \
	    --cache $(BENCH_DIR)/poppy/cache $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/logs/$$name.log 2>&1; \
	  status=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/poppy/logs/$$name.log,$$status); \
	done; \
	exit $$failed

.PHONY: bench-poppy
