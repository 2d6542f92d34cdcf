# Scan shift simulation in the simulator

SCAN_DIR = $(BUILD)/scan
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/fulton_eq/base
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
SCAN_SIM = $(SIM) tests/scan/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
  --top scan_shift_tb --seed 1 -nospecify

# Lengths from the stitch report, and the scan flops that the netlist holds
scan_lengths = $$(awk '!/^\#/ {printf "+length_%d=%d ", $$1, $$3}' $(SCAN_CHAINS))
scan_flops = +flops=$$(grep -c '^ *SDF[HL]x' $(1))

.PHONY: scan-sim scan-sim-cut
$(SCAN_DIR)/cells.v: tests/scan/cell_models.sh
	mkdir -p $(SCAN_DIR)
	sh tests/scan/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $@

# Flush every chain of the stitched netlist
scan-sim: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: no chain report $(SCAN_CHAINS)"; exit 1; }
	$(SCAN_SIM) $(SCAN_NETLIST) $(scan_lengths) $(call scan_flops,$(SCAN_NETLIST)) > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep '^scan: chain\|^SCAN' $(SCAN_DIR)/shift.log; \
	  grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log && [ $$status -eq 0 ] || { echo "scan: shift test failed"; exit 1; }

# Cut one chain in a copy of the netlist, which the test must fail
scan-sim-cut: $(SCAN_DIR)/cells.v
	awk '/\.SI\(/ && ++count == 7000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	$(SCAN_SIM) $(SCAN_DIR)/cut.v $(scan_lengths) $(call scan_flops,$(SCAN_DIR)/cut.v) > $(SCAN_DIR)/cut.log 2>&1; \
	  grep '^scan: chain.*FAIL\|^SCAN' $(SCAN_DIR)/cut.log; \
	  if grep -q '^SCAN PASS' $(SCAN_DIR)/cut.log; then echo "scan: the cut chain passed"; exit 1; fi
