# IDFT unit benches

# Include from the repository root. The simulator targets are in
# tools/unit_idft.mk and use the files made here.

IDFT_UNIT     := tests/unit/idft
IDFT_BUILD    := build/idft
IDFT_LENGTHS  ?= all
IDFT_SHIFT    ?=
IDFT_SEED     ?= 1
IDFT_SHIFT_ARG = $(if $(IDFT_SHIFT),--shift $(IDFT_SHIFT))

IDFT_SEEDS    := $(IDFT_BUILD)/seeds.hex
IDFT_TWIDDLES := $(IDFT_BUILD)/twiddles.txt
IDFT_CASES    := $(IDFT_BUILD)/cases.txt

.PHONY: idft-unit-vectors idft-unit-verilator FORCE

idft-unit-vectors: $(IDFT_SEEDS) $(IDFT_TWIDDLES) $(IDFT_CASES)

$(IDFT_SEEDS): model/fulton_model.py
	mkdir -p $(IDFT_BUILD)
	python3 model/fulton_model.py seeds $@

$(IDFT_TWIDDLES): $(IDFT_UNIT)/make_vectors.py model/fulton_model.py
	mkdir -p $(IDFT_BUILD)
	python3 $(IDFT_UNIT)/make_vectors.py twiddles $@

# remade on every run, since the lengths and shifts come from the command line
$(IDFT_CASES): FORCE
	mkdir -p $(IDFT_BUILD)
	python3 $(IDFT_UNIT)/make_vectors.py cases $@ $(IDFT_LENGTHS) --seed $(IDFT_SEED) $(IDFT_SHIFT_ARG)

FORCE:

# Verilator, four build threads, one run thread
idft-unit-verilator: idft-unit-vectors
	mkdir -p $(IDFT_BUILD)/verilator/twiddle $(IDFT_BUILD)/verilator/engine
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --top-module idft_twiddle_tb -Mdir $(IDFT_BUILD)/verilator/twiddle \
	  -f $(IDFT_UNIT)/idft_twiddle_tb.f -o idft_twiddle_tb
	$(IDFT_BUILD)/verilator/twiddle/idft_twiddle_tb +seeds=$(IDFT_SEEDS) +vectors=$(IDFT_TWIDDLES)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --top-module idft_engine_tb -Mdir $(IDFT_BUILD)/verilator/engine \
	  -f $(IDFT_UNIT)/idft_engine_tb.f -o idft_engine_tb
	$(IDFT_BUILD)/verilator/engine/idft_engine_tb +seeds=$(IDFT_SEEDS) +cases=$(IDFT_CASES)
