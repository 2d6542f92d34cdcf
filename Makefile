# Fulton-EQ build

SHELL = /bin/bash
BUILD = build
PYTHON = python3
LAYERS =

# Read the sources from the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["bench"]["files"] for f in sorted(glob.glob(p))))')
# Each bench run is its plusargs with commas for spaces, such as +test=mixed,+seed=2
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
# The allocation sweep: the bench's lengths run once on each part folder of tests/sizes, which
# model/make_sizes.py writes with every allowed NPRB that no case of tests/cases reaches
SIZE_RUNS := $(shell $(PYTHON) -c 'import glob; print(" ".join(f"+test=lengths,+seed={13 + i},+cases={d}" for i, d in enumerate(sorted(glob.glob("tests/sizes/part*")))))')
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES := $(shell find flow -type f 2>/dev/null | sort)
# Speed grades
# The layout is built and timed for the 1.2 GHz grade (constraints/fulton_eq_func.sdc, 833.3 ps), and
# both grades sign off that one build: signoff/fulton_eq_1200.toml at 1.2 GHz and signoff/fulton_eq.toml
# at the specification's 1.125 GHz. GRADE picks the design file whose core clock period the bench,
# duty and four-state runs take: 1200 (design_1200.json) or 1125 (design.json).
GRADE = 1200
GRADE_DESIGN = $(if $(filter 1125,$(GRADE)),design.json,$(if $(filter 1200,$(GRADE)),design_1200.json,$(error GRADE is 1200 or 1125)))
GRADE_CONFIG = $(if $(filter 1125,$(GRADE)),signoff/fulton_eq.toml,signoff/fulton_eq_1200.toml)
GRADE_NAME = $(basename $(notdir $(GRADE_CONFIG)))
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print([c for c in json.load(open("$(GRADE_DESIGN)"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
SIGNOFF_CONFIGS = signoff/fulton_eq_1200.toml signoff/fulton_eq.toml
SIGNOFF_JOBS = 4
SIGNOFF_ARGS =
SIGNOFF = signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Run a stage only when the content of its inputs has changed
# stage STAMP, INPUTS, COMMAND
define stage
	@mkdir -p $(dir $(1))
	@for input in $(2); do test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; done
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running"; rm -f $(1); \
	  $(3) && echo $$hash > $(1); \
	fi
endef

include tools/flow.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/views.mk
include tools/gate_duty.mk

.PHONY: all model cases sizes bench bench-sizes synth floorplan placed place cts route final signoff early check check-fanout check-vt \
  check-clock check-latency check-grades equivalence reports gate-enables synth-cells layout-cells power-split views check-views release ci clean FORCE
FORCE:

all: final

# Check the reference model
model:
	cd model && $(PYTHON) fulton_model.py selftest

# Write the test cases from the model
cases:
	$(PYTHON) model/make_cases.py

# Write the allocation sweep's cases from the model
sizes:
	$(PYTHON) model/make_sizes.py

# Run the testbench on the RTL: the twelve runs of design.json, then the allocation sweep
bench:
	$(MAKE) --no-print-directory sim-bench
	$(MAKE) --no-print-directory bench-sizes

bench-sizes:
	@test -n "$(SIZE_RUNS)" || { echo "bench-sizes: no part folder in tests/sizes"; exit 1; }
	$(MAKE) --no-print-directory sim-bench BENCH_RUNS="$(SIZE_RUNS)"

synth: $(SYN_DIR)/stamp

floorplan: $(FLOW_RESULTS)/2_floorplan.odb.stamp

placed: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v

place: $(FLOW_RESULTS)/3_place.odb.stamp

cts: $(FLOW_RESULTS)/4_cts.odb.stamp

route: $(FLOW_RESULTS)/5_route.odb.stamp

final: $(FLOW_RESULTS)/6_final.odb.stamp

# Run the project's own checks, then sign off the routed design
# Both run whatever the other gives, and the target fails if either does.
OWN_CHECKS = check check-fanout check-vt check-clock-skew check-clock-insertion check-latency scan-sim xcheck \
  equivalence-final check-views
# The views come first, since the sign-off compares the committed ones with them. The own checks and
# reports then run beside the first grade's sign-off, with their output in $(BUILD)/own_checks.log,
# printed once they end. They write only files of their own, and take about half the time that the
# sign-off takes to reach its planted faults, which it plants in a copy of the build at its end.
# The grades' sign-offs run one after the other, each with its log in $(BUILD)/signoff_NAME.log: the
# sign-off's own process holds about 10 GB besides its tools, and two side by side at 4 cores each
# took the machine to 44.5 of its 47 GB, where the kernel ended one of them.
signoff: final views check-grades
	status=0; \
	  { $(MAKE) -k $(OWN_CHECKS) reports > $(BUILD)/own_checks.log 2>&1; echo $$? > $(BUILD)/own_checks.status; } & \
	  own=$$!; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$$name.log 2>&1 || status=1; \
	    cat $(BUILD)/signoff_$$name.log; \
	    if [ -n "$$own" ]; then \
	      wait $$own; own=; cat $(BUILD)/own_checks.log; \
	      echo "own checks and reports: make exit $$(cat $(BUILD)/own_checks.status)"; \
	      [ "$$(cat $(BUILD)/own_checks.status)" = 0 ] || status=1; \
	    fi; \
	  done; \
	  exit $$status

# Run the release bars of the sign-off of each grade on the same build, one after the other
# The planted faults of the own checks start from the placed DEF and the reports, which make signoff
# builds with its own checks, so they are built here first.
RELEASE_JOBS = 4
release: final views check-grades placed reports
	status=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff_release/$$name || status=1; \
	  done; \
	  exit $$status

# Hold the grade's design file to design.json
check-grades:
	$(PYTHON) scripts/grade_design.py --check

# Hold the placed design's constraints and taps to the limits
early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) --early $< --out $(BUILD)/signoff_early

# Hold the placed design to the floorplan and scan targets
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
check: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" CHECK_AREA=$(SYN_DIR)/area.txt CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Report placed timing at SS, then hold the registers to the fanout limit
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
PLACED_REPORTS = $(BUILD)/placed
REPORTS = $(BUILD)/reports
$(PLACED_REPORTS)/endpoints.rpt: $(FLOW_RESULTS)/3_place.def
	REPORT_DEF=$< REPORT_LEFS="$(CHECK_LEFS)" REPORT_LIBS="$(SLOW_LIBS)" REPORT_SDC=constraints/fulton_eq_func.sdc \
	  REPORT_NETLIST=$(SYN_NETLIST) REPORT_DIR=$(PLACED_REPORTS) openroad -no_init -exit scripts/report_placed.tcl

check-fanout: $(PLACED_REPORTS)/endpoints.rpt $(REPORTS)/fanout.rst
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_NETLIST=$(SYN_NETLIST) \
	  CHECK_COPIES=$(REPORTS)/copies.tsv CHECK_TIMING="$(PLACED_REPORTS)/paths.rpt $(REPORTS)/copy_timing.rpt" \
	  openroad -no_init -exit scripts/check_fanout.tcl

# Find the register copies of the RTL, then report every register's sinks and each copy's timing
$(REPORTS)/copies.tsv: $(RTL_FILES) $(SYN_DIR)/stamp
	$(PYTHON) scripts/find_copies.py $(BUILD)

$(REPORTS)/fanout.rst: $(FLOW_RESULTS)/3_place.def $(PLACED_REPORTS)/endpoints.rpt $(REPORTS)/copies.tsv
	REPORT_DEF=$< REPORT_LEFS="$(CHECK_LEFS)" REPORT_LIBS="$(SLOW_LIBS)" REPORT_SDC=constraints/fulton_eq_func.sdc \
	  REPORT_NETLIST=$(SYN_NETLIST) REPORT_COPIES=$(REPORTS)/copies.tsv REPORT_CLONE_TIMING=$(PLACED_REPORTS)/paths.rpt \
	  REPORT_DIR=$(REPORTS) openroad -no_init -exit scripts/fanout_report.tcl

# Write the latency report from the testbench and the MAC unit bench
# The unit bench's exit status goes into its log, so that the report can give its verdict.
$(REPORTS)/latency.rst: FORCE
	$(MAKE) --no-print-directory bench
	mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory check-latency > $(REPORTS)/mac_unit.log 2>&1; echo "exit status $$?" >> $(REPORTS)/mac_unit.log
	$(PYTHON) scripts/latency_report.py $(BUILD)

# Tabulate the routed block's pins for the integration notes
$(REPORTS)/pins.rst: $(FLOW_RESULTS)/6_final.odb.stamp
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/pin_table.py $(FLOW_RESULTS)/6_final.def $@ $(REPORTS)/pin_summary.rst

# Time the enables of every clock gate at the slow corner of the routed design
$(REPORTS)/gate_enables.tsv: $(FLOW_RESULTS)/6_final.odb.stamp
	mkdir -p $(REPORTS)
	GATE_DEF=$(FLOW_RESULTS)/6_final.def GATE_LEFS="$(CHECK_LEFS)" GATE_LIBS="$(SLOW_LIBS)" \
	  GATE_SDC=constraints/fulton_eq_func.sdc GATE_SPEF=$(FLOW_RESULTS)/6_final.spef GATE_REPORT=$@ \
	  openroad -no_init -exit scripts/gate_enable_report.tcl > $(REPORTS)/gate_enables.log 2>&1; \
	  status=$$?; grep '^gate enables' $(REPORTS)/gate_enables.log; exit $$status

gate-enables: $(REPORTS)/gate_enables.tsv

# Count the synthesized cells by class
$(REPORTS)/synth_cells.tsv: $(SYN_DIR)/stamp $(REPORTS)/copies.tsv scripts/synth_cell_classes.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/synth_cell_classes.py $(SYN_NETLIST) $(REPORTS)/copies.tsv $@

synth-cells: $(REPORTS)/synth_cells.tsv

# Count the final layout's cells by origin, from the DEF of every stage
LAYOUT_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route
LAYOUT_DEFS = $(foreach stage,$(LAYOUT_STAGES),$(FLOW_RESULTS)/$(stage).def) $(FLOW_RESULTS)/6_final.def
$(REPORTS)/layout_cells.tsv: $(filter-out %/6_final.def,$(LAYOUT_DEFS)) $(FLOW_RESULTS)/6_final.odb.stamp \
  $(SYN_DIR)/stamp scripts/layout_cell_origins.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/layout_cell_origins.py --netlist $(SYN_NETLIST) --lefs "$(CHECK_LEFS)" \
	  --masters $(REPORTS)/layout_masters.tsv --out $@ $(LAYOUT_DEFS)

layout-cells: $(REPORTS)/layout_cells.tsv

# Split the power of a sign-off run by group and by unit
POWER_RUN = $(BUILD)/signoff/$(GRADE_NAME)
$(REPORTS)/power_split.tsv: $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json scripts/power_split.py \
  scripts/layout_cell_origins.py
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_split.py --signoff $(POWER_RUN) --config $(GRADE_CONFIG) \
	  --def $(FLOW_RESULTS)/6_final.def --netlist $(SYN_NETLIST) --lefs "$(CHECK_LEFS)" --out $@

power-split: $(REPORTS)/power_split.tsv

reports: $(REPORTS)/latency.rst $(REPORTS)/fanout.rst $(REPORTS)/pins.rst

# Count the SLVT share on the final routed netlist, which is what ships
check-vt: $(FLOW_RESULTS)/6_final.odb.stamp
	CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_LEFS="$(CHECK_LEFS)" openroad -no_init -exit scripts/check_vt_share.tcl

# Report insertion delay and skew of the routed clock tree at SS and FF
FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
# check-clock judges both targets, and the sign-off runs each on its own, so that the skew check
# stays judged while the insertion target is missed
.PHONY: check-clock-skew check-clock-insertion
check-clock-skew: CLOCK_TARGETS = skew
check-clock-insertion: CLOCK_TARGETS = insertion
check-clock check-clock-skew check-clock-insertion: CLOCK_TARGETS ?= insertion skew
check-clock check-clock-skew check-clock-insertion: $(FLOW_RESULTS)/6_final.odb.stamp
	CLOCK_TARGETS="$(CLOCK_TARGETS)" CLOCK_DEF=$(FLOW_RESULTS)/6_final.def CLOCK_SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_SPEF_FAST=$(FLOW_RESULTS)/6_final.spef CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_SLOW_LIBS="$(SLOW_LIBS)" \
	  CLOCK_FAST_LIBS="$(FAST_LIBS)" CLOCK_SDC=constraints/fulton_eq_func.sdc \
	  openroad -no_init -exit scripts/clock_report.tcl

# Measure the equalizer latency in the MAC unit bench
check-latency:
	$(MAKE) --no-print-directory -f tools/unit_mac.mk unit-mac-sim

# Prove the synthesized and placed netlists equal to the RTL
equivalence: equivalence-synth equivalence-place

# Write the hand-off views from the routed database
views: $(VIEWS_DIR)/fulton_eq.gds $(foreach corner,ss ff tt,$(VIEWS_DIR)/fulton_eq_$(corner).spef) $(VIEWS_PNR_FILES)

$(VIEWS_DIR)/fulton_eq.gds: $(FLOW_RESULTS)/6_final.odb.stamp
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $@

# The platform has one set of extraction rules, so the SPEF of every corner is the same file.
$(VIEWS_DIR)/fulton_eq_ss.spef: $(FLOW_RESULTS)/6_final.odb.stamp scripts/views/extract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DEF=$(FLOW_RESULTS)/6_final.def VIEWS_LEFS="$(CHECK_LEFS)" VIEWS_LIBS="$(SLOW_LIBS)" \
	  VIEWS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_RC=$(PLATFORM_DIR)/setRC.tcl VIEWS_SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views/extract.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep '^extract:' $@.log

$(VIEWS_DIR)/fulton_eq_ff.spef $(VIEWS_DIR)/fulton_eq_tt.spef: $(VIEWS_DIR)/fulton_eq_ss.spef
	ln -f $< $@

# Copy the register libraries without the clock gate's condition
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, and the sign-off times
# with such a copy, so the views and their check read the same cells.
VIEWS_SLOW_LIBS = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_%,$(SLOW_LIBS))
VIEWS_FAST_LIBS = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_%,$(FAST_LIBS))

$(VIEWS_DIR)/liberty/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $< > $@
	@echo "$@: $$(diff $< $@ | grep -c '^>') conditions removed"

$(filter %.lib %.sdc,$(VIEWS_PNR_FILES)): $(VIEWS_SLOW_LIBS) $(VIEWS_FAST_LIBS)

$(VIEWS_DIR)/constraints/stamp: $(SDC_FILES)
	mkdir -p $(dir $@)
	for file in $(SDC_FILES); do sed '/^set_driving_cell/d' $$file > $(dir $@)$$(basename $$file); done
	touch $@

# Check the abstract's pins against the DEF, and the models' port slacks against flat timing
# The model may read up to 6 ps more slack than the flat layout and up to 30 ps less. The reset ports,
# and the paths from them through the handshake masks to llr_valid, wgt_ready and apb_ready, are left
# out, because their set_max_delay -ignore_clock_latency bound has no counterpart in a model.
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS = $(foreach corner,ss ff,$(VIEWS_CHECK)/$(corner))
.PRECIOUS: $(VIEWS_CHECK)/%/flat.tsv $(VIEWS_CHECK)/%/model.tsv

$(VIEWS_CHECK)/%/flat.tsv: $(VIEWS_DIR)/fulton_eq_ss.spef $(SDC_FILES) scripts/views/port_timing.tcl $(VIEWS_SLOW_LIBS) $(VIEWS_FAST_LIBS)
	mkdir -p $(VIEWS_CHECK)/$*
	SIGNOFF_MODE=func VIEWS_DEF=$(FLOW_RESULTS)/6_final.def VIEWS_LEFS="$(CHECK_LEFS)" \
	  VIEWS_LIBS="$(call views_libs,$*)" VIEWS_SDC=constraints/fulton_eq_func.sdc VIEWS_SPEF=$(VIEWS_DIR)/fulton_eq_$*.spef \
	  VIEWS_CORNER=$* VIEWS_OUT=$(VIEWS_CHECK)/$* openroad -no_init -no_splash -threads 2 -exit scripts/views/port_timing.tcl \
	  > $(VIEWS_CHECK)/$*.flat.log 2>&1 || { tail -20 $(VIEWS_CHECK)/$*.flat.log; exit 1; }
	grep '^port timing:' $(VIEWS_CHECK)/$*.flat.log

$(VIEWS_CHECK)/wrapper.v: $(VIEWS_DIR)/fulton_eq.lef scripts/views/check_views.py
	mkdir -p $(VIEWS_CHECK)
	$(PYTHON) scripts/views/check_views.py wrapper $(VIEWS_DIR)/fulton_eq.v $@

$(VIEWS_CHECK)/%/model.tsv: $(VIEWS_CHECK)/%/flat.tsv $(VIEWS_DIR)/fulton_eq_func_%.lib $(VIEWS_CHECK)/wrapper.v
	VIEWS_LIBS="$(call views_libs,$*)" VIEWS_MODEL=$(VIEWS_DIR)/fulton_eq_func_$*.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper.v \
	  VIEWS_SDC=$(VIEWS_CHECK)/$*/wrapper.sdc VIEWS_CORNER=$* VIEWS_OUT=$(VIEWS_CHECK)/$* \
	  sta -no_init -no_splash -threads 1 -exit scripts/views/port_timing.tcl > $(VIEWS_CHECK)/$*.model.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/$*.model.log; exit 1; }
	grep '^port timing:' $(VIEWS_CHECK)/$*.model.log

check-views: views $(foreach corner,$(VIEWS_CHECK_CORNERS),$(corner)/model.tsv)
	status=0; \
	  $(PYTHON) scripts/views/check_views.py pins $(VIEWS_DIR)/fulton_eq.lef $(FLOW_RESULTS)/6_final.def || status=1; \
	  $(PYTHON) scripts/views/check_views.py gds $(VIEWS_DIR)/fulton_eq.gds fulton_eq fakeram7_256x256 fakeram_256x64 || status=1; \
	  $(PYTHON) scripts/views/check_views.py slacks $(VIEWS_CHECK_CORNERS) --optimistic 6 --pessimistic 30 \
	    --exclude rst_n apb_rst_n || status=1; \
	  exit $$status

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/syn $(BUILD)/flow $(BUILD)/sim $(EQ_DIR) $(BUILD)/signoff $(BUILD)/signoff_* $(BUILD)/ci $(BUILD)/reports
