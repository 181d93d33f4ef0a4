# Peak unit testbench: make unit-peaks

PEAKS_BUILD   := build/peaks
PEAKS_VECTORS := $(PEAKS_BUILD)/vectors
PEAKS_SIM     := $(PEAKS_BUILD)/sim

PEAKS_SOURCES := \
	rtl/frc_pkg.sv \
	macros/models/fakeram7_256x34.sv \
	rtl/frc_clock_gate.sv \
	rtl/frc_ram_256x34.sv \
	rtl/frc_peak_list.sv \
	rtl/frc_peak_table.sv \
	rtl/frc_peak_tests.sv \
	rtl/frc_peak_unit.sv \
	tests/unit/peaks/frc_peak_unit_tb.sv

# The memory wrappers' clock gates are library cells, read from the kit's models.
PEAKS_CELLS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -Wno-SPECIFYIGN

.PHONY: unit-peaks

$(PEAKS_VECTORS)/counts.hex: tests/unit/peaks/gen_peak_vectors.py model/frc_model.py model/frc_arith.py
	python3 tests/unit/peaks/gen_peak_vectors.py $(PEAKS_VECTORS) --seed 1

$(PEAKS_SIM)/frc_peak_unit_tb: $(PEAKS_SOURCES)
	mkdir -p $(PEAKS_SIM)
	verilator --binary --timing --assert --timescale 1ns/1ps --threads 2 -j 2 \
	  --top-module frc_peak_unit_tb --Mdir $(PEAKS_SIM) -o frc_peak_unit_tb $(PEAKS_SOURCES) \
	  $(PEAKS_CELLS)

unit-peaks: $(PEAKS_SIM)/frc_peak_unit_tb $(PEAKS_VECTORS)/counts.hex
	$(PEAKS_SIM)/frc_peak_unit_tb +vectors=$(PEAKS_VECTORS)
