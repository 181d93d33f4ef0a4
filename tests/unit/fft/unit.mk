# Unit tests of the transform path and the normalizer (make unit-fft from the repository root)

UNIT_FFT_DIR     := build/unit-fft
UNIT_FFT_SEED    ?= 1
UNIT_FFT_SOURCES := tests/unit/fft
UNIT_FFT_VECTORS := $(UNIT_FFT_DIR)/vectors/fft_stimulus.hex

UNIT_FFT_PATH_RTL := rtl/frc_fft_path.sv rtl/frc_fft_stage.sv rtl/frc_fft_twiddle.sv \
                     rtl/frc_fft_twiddle_w8.sv rtl/frc_complex_multiplier.sv
UNIT_FFT_NORMALIZER_RTL := rtl/frc_normalizer.sv rtl/frc_normalizer_lane.sv

# Low product bits that only feed carries, and the LATENCY that only the testbenches read,
# are unused by design.
UNIT_FFT_VERILATOR := verilator --binary --timing -j 2 -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM

.PHONY: unit-fft
unit-fft: $(UNIT_FFT_VECTORS) $(UNIT_FFT_DIR)/path/Vfrc_fft_path_tb \
          $(UNIT_FFT_DIR)/normalizer/Vfrc_normalizer_tb
	$(UNIT_FFT_DIR)/path/Vfrc_fft_path_tb +vectors=$(UNIT_FFT_DIR)/vectors
	$(UNIT_FFT_DIR)/normalizer/Vfrc_normalizer_tb +vectors=$(UNIT_FFT_DIR)/vectors

$(UNIT_FFT_VECTORS): $(UNIT_FFT_SOURCES)/make_vectors.py model/frc_arith.py
	python3 $(UNIT_FFT_SOURCES)/make_vectors.py --out $(UNIT_FFT_DIR)/vectors --seed $(UNIT_FFT_SEED)

$(UNIT_FFT_DIR)/path/Vfrc_fft_path_tb: $(UNIT_FFT_PATH_RTL) $(UNIT_FFT_SOURCES)/frc_fft_path_tb.sv
	$(UNIT_FFT_VERILATOR) --top-module frc_fft_path_tb -Mdir $(UNIT_FFT_DIR)/path $^

$(UNIT_FFT_DIR)/normalizer/Vfrc_normalizer_tb: $(UNIT_FFT_NORMALIZER_RTL) \
                                               $(UNIT_FFT_SOURCES)/frc_normalizer_tb.sv
	$(UNIT_FFT_VERILATOR) --top-module frc_normalizer_tb -Mdir $(UNIT_FFT_DIR)/normalizer $^
