# Rematch unit testbench: make unit-rematch

REMATCH_BUILD := build/rematch
REMATCH_CASES := $(REMATCH_BUILD)/cases
REMATCH_SIM   := $(REMATCH_BUILD)/sim
REMATCH_RUNS  := sweep stress corner slow_window

REMATCH_SOURCES := \
	rtl/frc_pkg.sv \
	macros/models/fakeram_256x64.sv \
	macros/models/fakeram7_64x28.sv \
	rtl/frc_clock_gate.sv \
	rtl/frc_ram_256x64.sv \
	rtl/frc_ram_64x28.sv \
	rtl/frc_luma_writer.sv \
	rtl/frc_cand_writer.sv \
	rtl/frc_rematch_sequencer.sv \
	rtl/frc_sad_pipe.sv \
	rtl/frc_blend.sv \
	rtl/frc_rematch.sv \
	tests/unit/rematch/frc_rematch_tb.sv

# The memory wrappers' clock gates are library cells, read from the kit's models.
REMATCH_CELLS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -Wno-SPECIFYIGN

REMATCH_GEN := tests/unit/rematch/gen_rematch.py model/frc_model.py model/frc_arith.py

.PHONY: unit-rematch

$(REMATCH_CASES)/%/params.hex: $(REMATCH_GEN)
	python3 tests/unit/rematch/gen_rematch.py $* $(REMATCH_CASES)/$*

$(REMATCH_SIM)/frc_rematch_tb: $(REMATCH_SOURCES)
	mkdir -p $(REMATCH_SIM)
	verilator --binary --timing --assert --timescale 1ns/1ps --threads 2 -j 2 \
	  --top-module frc_rematch_tb --Mdir $(REMATCH_SIM) -o frc_rematch_tb $(REMATCH_SOURCES) \
	  $(REMATCH_CELLS)

# Every run must pass. Then the checks must be seen to fail: a corrupted record, and luma
# written into a half that the rematch still holds, which the unit's assertion must catch.
unit-rematch: $(REMATCH_SIM)/frc_rematch_tb $(foreach r,$(REMATCH_RUNS) bad_record,$(REMATCH_CASES)/$(r)/params.hex)
	set -e; for r in $(REMATCH_RUNS); do \
	  $(REMATCH_SIM)/frc_rematch_tb +cases=$(REMATCH_CASES)/$$r > $(REMATCH_BUILD)/$$r.log 2>&1 \
	    || { tail -20 $(REMATCH_BUILD)/$$r.log; exit 1; }; \
	  grep "frc_rematch_tb: PASS" $(REMATCH_BUILD)/$$r.log; \
	done
	! $(REMATCH_SIM)/frc_rematch_tb +cases=$(REMATCH_CASES)/bad_record > $(REMATCH_BUILD)/bad_record.log 2>&1
	grep -q "record 38 " $(REMATCH_BUILD)/bad_record.log
	! $(REMATCH_SIM)/frc_rematch_tb +cases=$(REMATCH_CASES)/sweep +ignore_half_free > $(REMATCH_BUILD)/bad_half.log 2>&1
	grep -q "a_luma_half_free" $(REMATCH_BUILD)/bad_half.log
	@echo "unit-rematch: all runs pass, both bad inputs fail"
