# Four-state check of the control outputs after reset

XCHECK_DIR  := build/xcheck
XCHECK_RTL  := rtl/fulton_pkg.sv $(filter-out rtl/fulton_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_SEED ?= 1

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) > $(XCHECK_DIR)/files.f
	cat tests/xcheck/bench.f >> $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top fulton_eq_tb --seed $(XCHECK_SEED) --threads 1 \
	  +test=xcheck +period_ns=$(BENCH_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -n 20 $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -v '^- ' $(XCHECK_DIR)/xcheck.log | tail -n 1 | grep -qx 'BENCH PASS'
