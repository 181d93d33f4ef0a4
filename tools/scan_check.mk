# Scan shift of the stitched netlist in poppy, for the scan check of checks/checks.mk

SCAN_CHECK_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_CHECK_BENCH = checks/scan_shift/scan_shift_tb.sv
SCAN_CHECK_THREADS ?= 3

# The kit's models are functional with their specify blocks off. A refused input or a failing
# run leaves its status for the verdict and does not stop make here.
scan-shift-sim: scan-shift-inputs
	rm -f $(SCAN_CHECK_DIR)/sim.log $(SCAN_CHECK_DIR)/sim.status
	printf '%s\n' -I$(SCAN_CHECK_DIR) $(SCAN_CHECK_BENCH) $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_MODELS) \
	  -v $(SCAN_CHECK_DIR)/cells.v > $(SCAN_CHECK_DIR)/files.f
	if [ "$$(cat $(SCAN_CHECK_DIR)/prepare.status)" = 0 ]; then \
	  timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(SCAN_CHECK_DIR)/files.f --top scan_shift_tb --timescale 1ns/1ps \
	    -nospecify --threads $(SCAN_CHECK_THREADS) --cache $(SCAN_CHECK_DIR)/cache \
	    > $(SCAN_CHECK_DIR)/sim.log 2>&1; echo $$? > $(SCAN_CHECK_DIR)/sim.status; \
	fi

.PHONY: scan-shift-sim
