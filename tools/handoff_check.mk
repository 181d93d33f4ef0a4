# Bench runs in poppy with the handoff monitor bound into the peak unit, for the handoff check
# of checks/checks.mk

HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff_cycles
HANDOFF_CHECK_RTL ?= $(BENCH_RTL)
HANDOFF_CHECK_THREADS ?= 3

# Each run keeps its exit status for the verdict, so a failing run does not stop make here.
handoff-sim: $(BENCH_CASES)
	mkdir -p $(HANDOFF_CHECK_DIR)/logs
	rm -f $(HANDOFF_CHECK_DIR)/logs/*
	printf '%s\n' $(HANDOFF_CHECK_RTL) $(BENCH_SOURCES) $(HANDOFF_MONITOR) $(addprefix -v ,$(BENCH_CELLS)) \
	  > $(HANDOFF_CHECK_DIR)/files.f
	@for run in $(HANDOFF_CHECK_RUNS); do \
	  name=$$(echo $$run | tr ':' ','); \
	  args=$$(echo +$$run | sed 's/:/ +/g'); \
	  echo "handoff run $$name"; \
	  timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(HANDOFF_CHECK_DIR)/files.f --top matapedia_frc_tb --timescale 1ns/1ps \
	    --threads $(HANDOFF_CHECK_THREADS) --cache $(HANDOFF_CHECK_DIR)/cache $$args +period_ns=$(BENCH_PERIOD) \
	    > $(HANDOFF_CHECK_DIR)/logs/$$name.log 2>&1; \
	  echo $$? > $(HANDOFF_CHECK_DIR)/logs/$$name.status; \
	done

.PHONY: handoff-sim
