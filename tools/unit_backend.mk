# Back-end unit testbenches in the simulator

BACKEND_SIM_SEED ?= 1
BACKEND_SIM_THREADS ?= 1

.PHONY: backend-sim backend-sim-demap-scale backend-sim-demap backend-sim-apb-regs

backend-sim: backend-sim-demap-scale backend-sim-demap backend-sim-apb-regs

backend-sim-demap-scale: $(BACKEND_VECTORS)/scale.hex
	poppy sim -f tests/unit/backend/demap_scale.f --top demap_scale_tb --seed $(BACKEND_SIM_SEED) \
	  --threads $(BACKEND_SIM_THREADS) --build-threads $(BACKEND_SIM_THREADS) +vectors=$(BACKEND_VECTORS)

backend-sim-demap: $(BACKEND_VECTORS)/scale.hex
	poppy sim -f tests/unit/backend/demap.f --top demap_tb --seed $(BACKEND_SIM_SEED) \
	  --threads $(BACKEND_SIM_THREADS) --build-threads $(BACKEND_SIM_THREADS) +vectors=$(BACKEND_VECTORS)

backend-sim-apb-regs:
	poppy sim -f tests/unit/backend/apb_regs.f --top apb_regs_tb --seed $(BACKEND_SIM_SEED) \
	  --threads $(BACKEND_SIM_THREADS) --build-threads $(BACKEND_SIM_THREADS)
	poppy sim -f tests/unit/backend/apb_regs.f --top apb_regs_tb --seed $(BACKEND_SIM_SEED) \
	  --threads $(BACKEND_SIM_THREADS) --build-threads $(BACKEND_SIM_THREADS) +slow_core
