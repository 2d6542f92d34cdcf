# Reset release bench in the simulator, run from the repository root

UNIT_RESET_LIST  := tests/unit/reset/reset_cycles_tb.f
UNIT_RESET_BUILD ?= build/unit_reset
UNIT_RESET_SEED  ?= 1

.PHONY: unit-reset-sim

unit-reset-sim:
	mkdir -p $(UNIT_RESET_BUILD)
	poppy sim -f $(UNIT_RESET_LIST) --top reset_cycles_tb --seed $(UNIT_RESET_SEED) --threads 4 \
	  --cache $(UNIT_RESET_BUILD)/cache --timescale 1ns/1ps
