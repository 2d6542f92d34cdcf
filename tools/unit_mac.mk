# Equalizer MAC unit bench, run from the repository root.
# Both targets exit non-zero on a mismatch or a latency over the limit.

UNIT_MAC_LIST  := tests/unit/mac/mac.f
UNIT_MAC_BUILD := build/unit_mac

.PHONY: unit-mac unit-mac-sim unit-mac-verilator

unit-mac: unit-mac-sim unit-mac-verilator

unit-mac-sim:
	poppy sim -f $(UNIT_MAC_LIST) --top mac_tb --seed 1 --timescale 1ns/1ps

unit-mac-verilator:
	mkdir -p $(UNIT_MAC_BUILD)/verilator
	verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module mac_tb \
	  -f $(UNIT_MAC_LIST) --Mdir $(UNIT_MAC_BUILD)/verilator -o mac_tb
	$(UNIT_MAC_BUILD)/verilator/mac_tb
