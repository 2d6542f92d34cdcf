# Tool commands and flow rules

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

THREADS = 4

# Synthesis
SYN_DIR = $(BUILD)/syn
SYN_NETLIST = $(SYN_DIR)/fulton_eq.v
SYNTH = gatesyn tools/synth.tcl $(SYN_DIR) $(LAYERS)

# Place and route in OpenROAD-flow-scripts, run by laypnr
PNR_EXE = /usr/local/bin/laypnr
FLOW_DIR = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/fulton_eq/base
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/fulton_eq/base

export FULTON_CONSTRAINTS = $(CURDIR)/constraints
export FULTON_SDC = $(CURDIR)/constraints/fulton_eq_func.sdc

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYN_NETLIST) \
  NUM_CORES=$(THREADS) \
  CTS_ARGS="-max_skew 40" \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_eco.tcl \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# The routed-timing ECO runs inside the route stage, so a change to it reruns the flow like a change in flow/
FLOW_FILES += tools/routed_eco.tcl

# Write a DEF of a flow database, which openroad and signoff read
define flow_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef

# Simulator
SIM = poppy sim --threads $(THREADS) --cache $(SIM_DIR)/cache
SIM_DIR = $(BUILD)/sim

# Equivalence checker
EQ_DIR = $(BUILD)/eqcheck

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@$(PNR_EXE) --version
	@poppy --version
	@eqcheck --version

# Run synthesis
$(SYN_DIR)/stamp: FORCE
	$(call stage,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json,mkdir -p $(SYN_DIR) && $(SYNTH) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; })

# Run the flow to the floorplan, from a fresh copy of the netlist
$(FLOW_RESULTS)/2_floorplan.odb.stamp: $(SYN_DIR)/stamp FORCE
	$(call stage,$@,$(SYN_NETLIST) $(SDC_FILES) $(FLOW_FILES),\
	  rm -rf $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* && mkdir -p $(FLOW_RESULTS) && \
	  cp $(SYN_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(FULTON_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(FLOW) floorplan)

# Run a later flow stage from the database of the one before
# flow_stage TARGET, DATABASE BEFORE, ORFS CLEAN RULE, ORFS RULE
define flow_stage
$(FLOW_RESULTS)/$(1).stamp: $(FLOW_RESULTS)/$(2).stamp FORCE
	$$(call stage,$$@,$(FLOW_RESULTS)/$(2) $$(SDC_FILES) $$(FLOW_FILES),$$(FLOW) $(3) && $$(FLOW) $(4))
endef

$(eval $(call flow_stage,3_3_place_gp.odb,2_floorplan.odb,clean_place,$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb))
$(eval $(call flow_stage,3_place.odb,3_3_place_gp.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,place))
$(eval $(call flow_stage,4_cts.odb,3_place.odb,clean_cts,cts))
$(eval $(call flow_stage,5_route.odb,4_cts.odb,clean_route,route))
$(eval $(call flow_stage,6_final.odb,5_route.odb,clean_finish,finish))

# Write the placed DEF for the early sign-off and the checks
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb.stamp
	$(call flow_def,$(CURDIR)/$(FLOW_RESULTS)/3_place.odb,$(CURDIR)/$@)

# Write the DEFs of the other stages for the cell origin report
# 3_4_place_resized.odb and 5_1_grt.odb are written inside the place and route stages, so their
# DEFs follow those stages' stamps.
$(foreach stage,2_floorplan 3_3_place_gp 4_cts 5_route,$(FLOW_RESULTS)/$(stage).def): $(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb.stamp
	$(call flow_def,$(CURDIR)/$(FLOW_RESULTS)/$*.odb,$(CURDIR)/$@)

$(FLOW_RESULTS)/3_4_place_resized.def: $(FLOW_RESULTS)/3_place.odb.stamp
	$(call flow_def,$(CURDIR)/$(FLOW_RESULTS)/3_4_place_resized.odb,$(CURDIR)/$@)

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_RESULTS)/5_route.odb.stamp
	$(call flow_def,$(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb,$(CURDIR)/$@)

# Write the netlist of a flow database
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb.stamp
	echo 'read_db $(CURDIR)/$(FLOW_RESULTS)/3_place.odb; write_verilog $(CURDIR)/$@' > $@.tcl
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) $@.tcl > $@.log 2>&1

# Run each bench test in the simulator
.PHONY: sim-bench
# Each run logs to SIM_DIR/TEST.log, or SIM_DIR/TEST_FOLDER.log when it reads the cases of another folder
sim-bench:
	mkdir -p $(SIM_DIR)
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr , ' '); test=$$(echo $$run | sed 's/^+test=\([^,]*\).*/\1/'); \
	  case $$run in *+cases=*) test=$${test}_$$(basename $$(echo $$run | sed 's/.*+cases=\([^,]*\).*/\1/'));; esac; \
	  echo "bench: $$args"; \
	  $(SIM) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) --top fulton_eq_tb --seed 1 \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1; \
	  tail -1 $(SIM_DIR)/$$test.log; \
	  grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# Prove a netlist equal to the RTL
# equivalence NETLIST, NAME, EXPECTED EXITS, FAULT
# The reference is written from the RTL as it stands, so a netlist of older sources is refused here
# rather than after half an hour of search: the hash is the one that the synthesis stamp holds.
define equivalence
	@hash=$$(cat $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json | sha256sum | cut -c1-64); \
	  if [ "$$hash" != "$$(cat $(SYN_DIR)/stamp 2>/dev/null)" ]; then \
	    echo "eqcheck $(2): the RTL, constraints or synthesis script changed after $(SYN_DIR) was made; synthesize again"; \
	    exit 1; \
	  fi
	rm -rf $(EQ_DIR)/$(2) && mkdir -p $(EQ_DIR)/$(2)/in
	EQ_FAULT=$(4) EQ_GOLDEN=$(5) sh tools/eqcheck_prepare.sh $(1) $(EQ_DIR)/$(2) $(SYN_DIR)/stages "$(RTL_FILES)" "$(LAYERS)"
	@echo "eqcheck $(2): proving $(1)"
	@status=5; cd $$(realpath $(EQ_DIR)/$(2)) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; }; \
	  grep -v 'is at work' eqcheck.log | tail -4; \
	  echo "eqcheck $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  case " $(or $(3),0) " in *" $$status "*) ;; *) echo "eqcheck $(2): expected exit $(or $(3),0)"; exit 1;; esac
endef

.PHONY: equivalence-synth equivalence-place equivalence-final equivalence-fault
equivalence-synth: $(SYN_DIR)/stamp
	$(call equivalence,$(SYN_NETLIST),synth)

equivalence-place: $(FLOW_RESULTS)/3_place.v $(SYN_DIR)/stamp
	$(call equivalence,$(FLOW_RESULTS)/3_place.v,place)

# The routed netlist is proved against the synthesized one, which equivalence-synth proves against
# the RTL, so the two proofs together take the routed netlist to the RTL.
equivalence-final: $(FLOW_RESULTS)/6_final.odb.stamp $(SYN_DIR)/stamp equivalence-synth
	$(call equivalence,$(FLOW_RESULTS)/6_final.v,final,,,$(SYN_NETLIST))

# Plant a fault in a copy of the placed netlist, which the proof must not pass
# Exit 2 counts: without a reset the search can end with no answer rather than a trace.
equivalence-fault: $(FLOW_RESULTS)/3_place.v $(SYN_DIR)/stamp
	$(call equivalence,$(FLOW_RESULTS)/3_place.v,fault,1 2,auto)
