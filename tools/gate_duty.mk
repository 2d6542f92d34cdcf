# Clock gate duty on the workload run

# The synthesized netlist is measured by default. Another netlist joins the tables with
# DUTY_LABELS="synth other" and DUTY_NETLIST_other=FILE.
DUTY_DIR = $(BUILD)/duty
DUTY_LABELS ?= synth
DUTY_NETLIST_synth ?= $(SYN_NETLIST)
DUTY_RECORD ?= $(SYN_DIR)/registers.tsv
DUTY_MACROS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
DUTY_MODELS = --models $(DUTY_DIR)/cells.v $(DUTY_MACROS)
DUTY_RUN ?= +test=workload +period_ns=$(BENCH_PERIOD_NS)

.PHONY: gate-duty
.PRECIOUS: $(DUTY_DIR)/%/monitor.sv
.SECONDEXPANSION:

# Build the cell models with delayed flop outputs
$(DUTY_DIR)/cells.v: tests/scan/cell_models.sh
	mkdir -p $(DUTY_DIR)
	sh tests/scan/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $@

# Write one counter per clock gate of a netlist
$(DUTY_DIR)/%/monitor.sv: $$(DUTY_NETLIST_$$*) $(DUTY_DIR)/cells.v scripts/gate_duty.py
	mkdir -p $(@D)
	$(PYTHON) scripts/gate_duty.py monitor $< $@ $(DUTY_MODELS)

# Run the bench on the netlist under the monitor
# The bench's own verdict is kept, so that a failing netlist run gives no duty figures.
$(DUTY_DIR)/%/workload.log: $(DUTY_DIR)/%/monitor.sv
	printf '%s\n' $(DUTY_DIR)/cells.v $(DUTY_MACROS) $(DUTY_NETLIST_$*) $(BENCH_FILES) $< > $(@D)/files.f
	@echo "duty $*: simulating $(DUTY_NETLIST_$*) with $(DUTY_RUN)"
	@start=$$(date +%s); \
	  poppy sim -f $(@D)/files.f --top gate_duty_top --seed 1 --threads $(THREADS) --cache $(@D)/cache \
	    -nospecify $(DUTY_RUN) > $@.part 2>&1; status=$$?; \
	  echo "exit status $$status after $$(( $$(date +%s) - start )) s" >> $@.part; \
	  grep -v '^DUTY' $@.part | tail -3; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $@.part; then mv $@.part $@; \
	  else echo "duty $*: the run failed, see $@.part"; exit 1; fi

# Count the instantiated gates in an RTL run, as a check of the netlist runs
$(DUTY_DIR)/rtl/monitor.sv: $(DUTY_NETLIST_synth) $(DUTY_DIR)/cells.v scripts/gate_duty.py
	mkdir -p $(@D)
	$(PYTHON) scripts/gate_duty.py monitor --rtl $< $@ $(DUTY_MODELS)

$(DUTY_DIR)/rtl/workload.log: $(DUTY_DIR)/rtl/monitor.sv
	@echo "duty rtl: simulating the RTL with $(DUTY_RUN)"
	@start=$$(date +%s); \
	  poppy sim $(RTL_FILES) $(DUTY_MACROS) tb/models/icg_cell.sv $(BENCH_FILES) $< --top gate_duty_top --seed 1 \
	    --threads $(THREADS) --cache $(@D)/cache $(DUTY_RUN) > $@.part 2>&1; status=$$?; \
	  echo "exit status $$status after $$(( $$(date +%s) - start )) s" >> $@.part; \
	  grep -v '^DUTY' $@.part | tail -3; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $@.part; then mv $@.part $@; \
	  else echo "duty rtl: the run failed, see $@.part"; exit 1; fi

# Tabulate the coverage and the duty of both netlists
gate-duty: $(foreach label,$(DUTY_LABELS),$(DUTY_DIR)/$(label)/workload.log) $(DUTY_DIR)/rtl/workload.log
	$(PYTHON) scripts/gate_duty.py report $(DUTY_MODELS) --record $(DUTY_RECORD) --gates $(DUTY_DIR)/gates.tsv \
	  --rtl-log $(DUTY_DIR)/rtl/workload.log \
	  $(foreach label,$(DUTY_LABELS),--netlist $(label)=$(DUTY_NETLIST_$(label)),$(DUTY_DIR)/$(label)/workload.log) \
	  > $(DUTY_DIR)/report.txt
	@cat $(DUTY_DIR)/report.txt
