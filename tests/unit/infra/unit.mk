# Unit benches of the clock, reset, ring and FIFO units (included from the top Makefile)
#
# make unit-infra            every run in the simulator used by sign-off
# make unit-infra-4state     one four-state run of each bench (rules in tools/)

INFRA_UNIT_DIR   := tests/unit/infra
INFRA_BUILD      ?= build/infra
INFRA_CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
INFRA_CELLS      := $(INFRA_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(INFRA_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    $(INFRA_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(INFRA_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
INFRA_RTL        := rtl/frc_pkg.sv rtl/frc_sync_bit.sv rtl/frc_reset_sync.sv rtl/frc_clock_gate.sv \
                    rtl/frc_clock_mux.sv rtl/frc_and_cell.sv rtl/frc_regfile_64x64.sv \
                    rtl/frc_regfile_32x46.sv rtl/frc_fifo_2clk.sv rtl/frc_lsi_fifo.sv \
                    rtl/frc_cand_fifo.sv rtl/frc_spo_fifo.sv rtl/frc_vec_fifo.sv \
                    rtl/frc_clock_reset.sv rtl/frc_ring_node.sv rtl/frc_registers.sv \
                    macros/models/fakeregfile_64x64.sv macros/models/fakeregfile_32x46.sv
INFRA_VERILATOR  := verilator --binary --timing -j 2 --threads 2 --timescale 1ps/1fs \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# one kind of reset per run (+reset=), applied ten times in mid-traffic
INFRA_FIFO_RUNS  := none core fab restart lock
INFRA_SEEDS      := 1 2

# the same from random flop values, with the PLL enabled long after power-up (+power=late)
INFRA_POWER_RUNS  := core fab
INFRA_POWER_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: unit-infra unit-infra-build

unit-infra: unit-infra-build
	@set -e; \
	for reset in $(INFRA_FIFO_RUNS); do \
	  for seed in $(INFRA_SEEDS); do \
	    $(INFRA_UNIT_DIR)/check_run.sh $(INFRA_BUILD)/fifos_$${reset}_$${seed}.log \
	      $(INFRA_BUILD)/obj_fifos/Vtb_infra_fifos +reset=$$reset +seed=$$seed; \
	  done; \
	done; \
	for reset in $(INFRA_POWER_RUNS); do \
	  for seed in $(INFRA_POWER_SEEDS); do \
	    $(INFRA_UNIT_DIR)/check_run.sh $(INFRA_BUILD)/fifos_late_$${reset}_$${seed}.log \
	      $(INFRA_BUILD)/obj_fifos/Vtb_infra_fifos +reset=$$reset +seed=$$seed +power=late \
	      +verilator+rand+reset+2 +verilator+seed+$$seed; \
	  done; \
	done; \
	$(INFRA_UNIT_DIR)/check_run.sh $(INFRA_BUILD)/ring.log $(INFRA_BUILD)/obj_ring/Vtb_infra_ring +seed=1; \
	$(INFRA_UNIT_DIR)/check_run.sh $(INFRA_BUILD)/clocks.log $(INFRA_BUILD)/obj_clocks/Vtb_infra_clocks

unit-infra-build: $(INFRA_BUILD)/obj_fifos/Vtb_infra_fifos $(INFRA_BUILD)/obj_ring/Vtb_infra_ring \
                  $(INFRA_BUILD)/obj_clocks/Vtb_infra_clocks

define INFRA_BENCH_RULE
$(INFRA_BUILD)/obj_$(1)/Vtb_infra_$(1): $(INFRA_UNIT_DIR)/tb_infra_$(1).sv $(INFRA_RTL) macros/frc_pll_model.sv
	@mkdir -p $(INFRA_BUILD)
	$(INFRA_VERILATOR) --top-module tb_infra_$(1) -Mdir $(INFRA_BUILD)/obj_$(1) \
	  $(INFRA_RTL) macros/frc_pll_model.sv $(INFRA_CELLS) $$< > $(INFRA_BUILD)/build_$(1).log 2>&1 \
	  || (tail -20 $(INFRA_BUILD)/build_$(1).log; exit 1)
endef

$(foreach bench,fifos ring clocks,$(eval $(call INFRA_BENCH_RULE,$(bench))))

# the same benches in the project's other simulator
include tools/unit_infra.mk
