# Top-level bench in poppy, on the file list and runs of tb/bench.mk

BENCH_SIM_DIR = $(BENCH_DIR)/sim
BENCH_SIM_TIMEOUT ?= 900

# The file list is written anew for every target, so that a list given on make's command line
# always takes effect.
bench-sim-files: $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_SIM_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_SIM_DIR)/files.f

# Four-state runs
bench-sim: bench-sim-files $(BENCH_CASES)
	mkdir -p $(BENCH_SIM_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  args=$$(echo +$$run | sed 's/:/ +/g'); \
	  timeout $(BENCH_SIM_TIMEOUT) $(POPPY) sim -f $(BENCH_SIM_DIR)/files.f --top matapedia_frc_tb --timescale 1ns/1ps \
	    --cache $(BENCH_SIM_DIR)/cache $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_SIM_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; \
	  $(call bench_verdict,$(BENCH_SIM_DIR)/logs/$$name.log,$$status); \
	done; \
	exit $$failed

# Random start
# Every register and memory word inside the block starts from a drawn value instead of X, one
# draw per seed, so a state that the first reset fails to clear shows up as a failing check.
# The bench itself stays four-state.
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_RUNS ?= $(BENCH_RUNS)

bench-random: bench-sim-files $(BENCH_CASES)
	mkdir -p $(BENCH_SIM_DIR)/random
	@failed=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  for run in $(BENCH_RANDOM_RUNS); do \
	    name=$$(echo $$run | tr ':' ','),start=$$seed; \
	    args=$$(echo +$$run | sed 's/:/ +/g'); \
	    timeout $(BENCH_SIM_TIMEOUT) $(POPPY) sim -f $(BENCH_SIM_DIR)/files.f --top matapedia_frc_tb \
	      --timescale 1ns/1ps --cache $(BENCH_SIM_DIR)/cache \
	      --two-state=random:$$seed --two-state-module matapedia_frc \
	      $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_SIM_DIR)/random/$$name.log 2>&1; \
	    status=$$?; \
	    $(call bench_verdict,$(BENCH_SIM_DIR)/random/$$name.log,$$status); \
	  done; \
	done; \
	exit $$failed

.PHONY: bench-sim-files bench-sim bench-random
