# The project's own target checks, each printing one line: CHECK key PASS|FAIL figure limit

include tools/reset_check.mk
include tools/scan_check.mk
include tools/handoff_check.mk

CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
OPENROAD ?= openroad

# Database
# The newest layout the flow has: the final DEF with its SPEF once the flow has written them,
# else the placed DEF. Either may be named on make's command line.
CHECK_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
CHECK_SPEF ?= $(if $(wildcard $(FINAL_DEF)),$(firstword $(wildcard $(FINAL_DIR)/$(DESIGN_NAME).spef $(ORFS_RESULTS)/6_final.spef)))

# Core period (ps) of the grade under check, for the checks that read the constraints
CHECK_PERIOD ?= 841.75

CHECK_ENV = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_DIR=$(CHECKS_DIR) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD=$(OPENROAD) CHECK_TIMEOUT=$(CHECK_TIMEOUT) CORE_PERIOD=$(CHECK_PERIOD)

# Scan shift on the stitched netlist, final or placed, with the stitch's chain list
SCAN_CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))
SCAN_CHECK_CHAINS ?= $(ORFS_RESULTS)/scan_chains.txt
SCAN_CHECK_MODELS = macros/frc_pll_model.sv $(sort $(wildcard macros/models/*.sv))
# The memories' clock pins are those that the kit's Liberty of each memory model marks as clocks.
SCAN_CHECK_MEMORY_LIBS = $(foreach model,$(sort $(wildcard macros/models/*.sv)),\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(basename $(notdir $(model))).lib)

scan-shift-inputs:
	mkdir -p $(SCAN_CHECK_DIR)
	rm -f $(SCAN_CHECK_DIR)/prepare.log $(SCAN_CHECK_DIR)/prepare.status
	python3 checks/scan_shift/scan_shift.py --netlist $(SCAN_CHECK_NETLIST) --chains $(SCAN_CHECK_CHAINS) \
	  --work $(SCAN_CHECK_DIR) --flow-home $(FLOW_HOME) --memory-libs $(SCAN_CHECK_MEMORY_LIBS) \
	  > $(SCAN_CHECK_DIR)/prepare.log 2>&1; \
	  echo $$? > $(SCAN_CHECK_DIR)/prepare.status

# Handoff count over the bench's runs, from a monitor bound into the peak unit
HANDOFF_MONITOR = checks/handoff_cycles/handoff_monitor.sv
HANDOFF_CHECK_RUNS ?= $(BENCH_RUNS)

# Verdicts
# Each prints its own lines and ends on its result line. A layout check runs in a fresh
# OpenROAD session.
SIMULATION_CHECKS = scan_shift reset_four_state handoff_cycles
LAYOUT_CHECKS = slvt_share pll_rail_drop ref_clk_transition keep_out utilization clock_tree test_clock_offset \
	hold_cells
OWN_CHECKS ?= $(SIMULATION_CHECKS) $(LAYOUT_CHECKS)
OWN_CHECK_SIMS ?= scan-shift-sim reset-four-state-sim handoff-sim

VERDICT_scan_shift = checks/scan_shift/verdict.sh $(SCAN_CHECK_DIR)
VERDICT_reset_four_state = checks/reset_four_state/verdict.sh $(RESET_CHECK_DIR)/sim.log \
	"$$(cat $(RESET_CHECK_DIR)/sim.status 2> /dev/null)"
VERDICT_handoff_cycles = checks/handoff_cycles/verdict.sh $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_RUNS)
$(foreach key,$(LAYOUT_CHECKS),$(eval VERDICT_$(key) = $$(CHECK_ENV) checks/run_layout_check.sh $(key)))

check-scan-shift: scan-shift-sim
	@$(VERDICT_scan_shift)

check-reset-four-state: reset-four-state-sim
	@$(VERDICT_reset_four_state)

check-handoff-cycles: handoff-sim
	@$(VERDICT_handoff_cycles)

check-slvt-share:
	@$(VERDICT_slvt_share)

check-pll-rail-drop:
	@$(VERDICT_pll_rail_drop)

check-ref-clk-transition:
	@$(VERDICT_ref_clk_transition)

check-keep-out:
	@$(VERDICT_keep_out)

check-utilization:
	@$(VERDICT_utilization)

check-clock-tree:
	@$(VERDICT_clock_tree)

check-test-clock-offset:
	@$(VERDICT_test_clock_offset)

check-hold-cells:
	@$(VERDICT_hold_cells)

# Every check runs even after one fails. The result lines are gathered for the README's table,
# and a check that printed none gets a failing line.
own-checks: $(OWN_CHECK_SIMS)
	@mkdir -p $(CHECKS_DIR)
	@echo "database: $(CHECK_DEF) $(if $(CHECK_SPEF),with $(CHECK_SPEF),without SPEF); netlist $(SCAN_CHECK_NETLIST)"
	@failed=0; rm -f $(CHECKS_DIR)/results.txt; \
	$(foreach key,$(OWN_CHECKS), \
	  echo "== $(key)"; \
	  $(VERDICT_$(key)) 2>&1 | tee $(CHECKS_DIR)/$(key).out; \
	  [ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	  line=$$(grep '^CHECK $(key) ' $(CHECKS_DIR)/$(key).out | tail -n 1); \
	  echo "$${line:-CHECK $(key) FAIL - -}" >> $(CHECKS_DIR)/results.txt;) \
	echo "== results"; cat $(CHECKS_DIR)/results.txt; \
	exit $$failed

.PHONY: scan-shift-inputs check-scan-shift check-reset-four-state check-handoff-cycles check-slvt-share \
	check-pll-rail-drop check-ref-clk-transition check-keep-out check-utilization check-clock-tree \
	check-test-clock-offset check-hold-cells own-checks

# Checks that depend on the core clock, again at the 1350 MHz grade: the handoff over the
# grade's bench runs, the reset run at mult 50 and the core clock tree against that period
own-checks-1350:
	@$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(CHECKS_DIR)_1350 CHECK_PERIOD=740.74 \
	  OWN_CHECKS="reset_four_state handoff_cycles clock_tree" OWN_CHECK_SIMS="reset-four-state-sim handoff-sim" \
	  RESET_CHECK_ARGS=+mult=50 HANDOFF_CHECK_RUNS="$(BENCH_1350_RUNS)"

.PHONY: own-checks-1350
