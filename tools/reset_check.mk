# Four-state power-up run of the top in poppy, for the reset check of checks/checks.mk

POPPY ?= poppy
RESET_CHECK_DIR ?= $(CHECKS_DIR)/reset_four_state
RESET_CHECK_BENCH = checks/reset_four_state/reset_four_state_tb.sv
RESET_CHECK_TIMEOUT ?= 1800
RESET_CHECK_ARGS ?=

# The run's exit status is kept for the verdict, so a failing run does not stop make here.
reset-four-state-sim:
	mkdir -p $(RESET_CHECK_DIR)
	rm -f $(RESET_CHECK_DIR)/sim.log $(RESET_CHECK_DIR)/sim.status
	printf '%s\n' $(BENCH_RTL) $(RESET_CHECK_BENCH) $(addprefix -v ,$(BENCH_CELLS)) > $(RESET_CHECK_DIR)/files.f
	timeout $(RESET_CHECK_TIMEOUT) $(POPPY) sim -f $(RESET_CHECK_DIR)/files.f --top reset_four_state_tb \
	  --timescale 1ns/1ps --threads 2 --cache $(RESET_CHECK_DIR)/cache $(RESET_CHECK_ARGS) \
	  > $(RESET_CHECK_DIR)/sim.log 2>&1; echo $$? > $(RESET_CHECK_DIR)/sim.status

.PHONY: reset-four-state-sim
