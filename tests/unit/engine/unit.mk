# Input unit and transform engine testbench: make unit-engine

ENGINE_BUILD   := build/engine/unit
ENGINE_VECTORS := $(ENGINE_BUILD)/vectors

ENGINE_SOURCES := \
	rtl/frc_pkg.sv \
	macros/models/fakeram_256x64.sv \
	rtl/frc_clock_gate.sv \
	rtl/frc_ram_256x64.sv \
	$(wildcard rtl/frc_complex_multiplier.sv rtl/frc_fft_*.sv rtl/frc_normalizer*.sv) \
	rtl/frc_spectrum_out.sv \
	rtl/frc_transform_feed.sv \
	rtl/frc_transform_control.sv \
	rtl/frc_transform.sv \
	rtl/frc_input_buffer.sv \
	rtl/frc_input.sv \
	tests/unit/engine/frc_engine_tb.sv

# The memory wrappers' clock gates are library cells, read from the kit's models.
ENGINE_CELLS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -Wno-SPECIFYIGN

ENGINE_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps --threads 2 -j 2 \
	--top-module frc_engine_tb $(ENGINE_CELLS)

# run name, paths, vector folder and plusargs
ENGINE_RUNS := \
	aligned:2:aligned: \
	stalls:2:aligned:+stalls+seed=1 \
	late_cand:2:aligned:+late_word=330+late_cycles=2500+slow_tile=0+slow_cycles=3000 \
	restart:2:restart: \
	restart_stalls:2:restart:+stalls+seed=2 \
	four_paths:4:aligned: \
	four_paths_restart:4:restart:+stalls+seed=3

.PHONY: unit-engine

$(ENGINE_VECTORS)/aligned/counts.hex: tests/unit/engine/gen_engine_vectors.py model/frc_model.py \
		model/frc_arith.py
	python3 tests/unit/engine/gen_engine_vectors.py $(ENGINE_VECTORS)

$(ENGINE_BUILD)/paths2/frc_engine_tb: $(ENGINE_SOURCES)
	mkdir -p $(ENGINE_BUILD)/paths2
	$(ENGINE_VERILATOR) -GTRANSFORM_PATHS=2 --Mdir $(ENGINE_BUILD)/paths2 -o frc_engine_tb \
	  $(ENGINE_SOURCES)

$(ENGINE_BUILD)/paths4/frc_engine_tb: $(ENGINE_SOURCES)
	mkdir -p $(ENGINE_BUILD)/paths4
	$(ENGINE_VERILATOR) -GTRANSFORM_PATHS=4 --Mdir $(ENGINE_BUILD)/paths4 -o frc_engine_tb \
	  $(ENGINE_SOURCES)

# A run passes only when it ends with UNIT PASS, so a crash or a missing binary fails it.
unit-engine: $(ENGINE_BUILD)/paths2/frc_engine_tb $(ENGINE_BUILD)/paths4/frc_engine_tb \
		$(ENGINE_VECTORS)/aligned/counts.hex
	@failed=0; \
	for run in $(ENGINE_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  paths=$$(echo $$run | cut -d: -f2); \
	  vectors=$$(echo $$run | cut -d: -f3); \
	  args=$$(echo $$run | cut -d: -f4 | tr '+' ' ' | sed 's/\([^ ][^ ]*\)/+\1/g'); \
	  $(ENGINE_BUILD)/paths$$paths/frc_engine_tb +vectors=$(ENGINE_VECTORS)/$$vectors $$args \
	    > $(ENGINE_BUILD)/$$name.log 2>&1; \
	  result=$$(grep -E '^UNIT (PASS|FAIL)' $(ENGINE_BUILD)/$$name.log | tail -1); \
	  if [ "$$result" = "UNIT PASS" ]; then \
	    echo "unit-engine $$name: pass"; \
	  else \
	    echo "unit-engine $$name: FAIL (see $(ENGINE_BUILD)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^(tile interval|engine time|handoff hold)' $(ENGINE_BUILD)/$$name.log | sed 's/^/  /'; \
	done; \
	test $$failed -eq 0
