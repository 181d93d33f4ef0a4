# Infrastructure unit benches in poppy, four-state, one run each (make unit-infra-4state)

INFRA_POPPY ?= $(or $(POPPY),poppy)
INFRA_POPPY_RUNS := fifos:+reset=core fifos:+reset=fab fifos:+reset=restart fifos:+reset=lock \
                    ring:+seed=1 clocks:

.PHONY: unit-infra-4state

unit-infra-4state:
	@mkdir -p $(INFRA_BUILD)/poppy
	@set -e; \
	for run in $(INFRA_POPPY_RUNS); do \
	  bench=$${run%%:*}; args=$${run#*:}; \
	  $(INFRA_UNIT_DIR)/check_run.sh $(INFRA_BUILD)/poppy/$$bench$$(echo "$$args" | tr "+=" "__").log \
	    $(INFRA_POPPY) sim $(INFRA_RTL) macros/frc_pll_model.sv $(INFRA_CELLS) \
	    $(INFRA_UNIT_DIR)/tb_infra_$$bench.sv --top tb_infra_$$bench --timescale 1ps/1fs \
	    --threads 2 $$args; \
	done
