# IDFT unit benches in the simulator

# Needs tests/unit/idft/unit_idft.mk for the vectors. One simulation thread.

.PHONY: idft-unit-sim

idft-unit-sim: idft-unit-vectors
	poppy sim -f $(IDFT_UNIT)/idft_twiddle_tb.f --top idft_twiddle_tb --seed $(IDFT_SEED) \
	  --threads 1 --timescale 1ns/1ps +seeds=$(IDFT_SEEDS) +vectors=$(IDFT_TWIDDLES)
	poppy sim -f $(IDFT_UNIT)/idft_engine_tb.f --top idft_engine_tb --seed $(IDFT_SEED) \
	  --threads 1 --timescale 1ns/1ps +seeds=$(IDFT_SEEDS) +cases=$(IDFT_CASES)
