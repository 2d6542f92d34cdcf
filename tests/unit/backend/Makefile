# Back-end unit testbenches
#
# Run from the repository root: make -f tests/unit/backend/Makefile

BACKEND_BUILD ?= build/backend
BACKEND_VECTORS ?= $(BACKEND_BUILD)/vectors
BACKEND_BENCHES := demap_scale demap apb_regs
BACKEND_RTL := rtl/fulton_pkg.sv rtl/clock_gate.sv tb/models/icg_cell.sv rtl/sync_cell.sv \
  rtl/demap_divider.sv rtl/demap_scale.sv rtl/demap_order.sv rtl/demap_llr.sv rtl/demap.sv rtl/apb_regs.sv

export OMP_NUM_THREADS := 1
export OPENBLAS_NUM_THREADS := 1

.PHONY: backend-unit backend-lint backend-verilator

backend-unit: backend-lint backend-sim backend-verilator

$(BACKEND_VECTORS)/scale.hex: tests/unit/backend/make_vectors.py model/fulton_model.py
	python3 tests/unit/backend/make_vectors.py $(BACKEND_VECTORS) --seed 1

backend-lint:
	for top in demap_scale demap apb_regs; do \
	  echo "lint: $$top"; \
	  verilator --lint-only -Wall tests/unit/backend/lint.vlt $(BACKEND_RTL) --top-module $$top || exit 1; \
	done

backend-verilator: $(BACKEND_VECTORS)/scale.hex
	mkdir -p $(BACKEND_BUILD)/verilator
	for bench in $(BACKEND_BENCHES); do \
	  echo "verilator: $$bench"; \
	  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module $${bench}_tb \
	    -Mdir $(BACKEND_BUILD)/verilator/$$bench -o $${bench}_tb -f tests/unit/backend/$$bench.f \
	    > $(BACKEND_BUILD)/verilator/$$bench.log 2>&1 || { tail -20 $(BACKEND_BUILD)/verilator/$$bench.log; exit 1; }; \
	  $(BACKEND_BUILD)/verilator/$$bench/$${bench}_tb +vectors=$(BACKEND_VECTORS) +verilator+seed+1 || exit 1; \
	done
	$(BACKEND_BUILD)/verilator/apb_regs/apb_regs_tb +verilator+seed+2 +slow_core

include tools/unit_backend.mk
