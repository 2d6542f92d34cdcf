# Hand-off views written by the place-and-route tool

VIEWS_DIR = $(BUILD)/views
VIEWS_DB = $(FLOW_RESULTS)/6_final.odb
VIEWS_PNR = $(PNR_EXE) -exit -no_splash -threads 1
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift
views_libs = $(if $(filter ss,$(1)),$(VIEWS_SLOW_LIBS),$(VIEWS_FAST_LIBS))

# Abstract and netlists
$(VIEWS_DIR)/fulton_eq.lef: $(FLOW_RESULTS)/6_final.odb.stamp scripts/views/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_PNR) scripts/views/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep '^abstract:' $(VIEWS_DIR)/abstract.log

# Timing model and constraints of one mode at one corner
# views_session MODE, CORNER
# The model is written from the constraints without the driving cell, which names a cell of the slow library.
define views_session
$(VIEWS_DIR)/fulton_eq_$(1)_$(2).lib: $(VIEWS_DIR)/fulton_eq_$(2).spef $(VIEWS_DIR)/constraints/stamp scripts/views/timing_model.tcl
	SIGNOFF_MODE=$(1) FULTON_CONSTRAINTS=$(abspath $(VIEWS_DIR)/constraints) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_LIBS="$$(call views_libs,$(2))" VIEWS_SDC=$(VIEWS_DIR)/constraints/fulton_eq_$(1).sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/fulton_eq_$(2).spef VIEWS_CORNER=$(2) VIEWS_LIBERTY=$$@ \
	  $(VIEWS_PNR) scripts/views/timing_model.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep '^timing model:' $$@.log

$(VIEWS_DIR)/fulton_eq_$(1)_$(2).sdc: $(VIEWS_DIR)/fulton_eq_$(2).spef $(SDC_FILES) scripts/views/timing_model.tcl
	SIGNOFF_MODE=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$$(call views_libs,$(2))" VIEWS_SDC=constraints/fulton_eq_$(1).sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/fulton_eq_$(2).spef VIEWS_CORNER=$(2) VIEWS_WRITE_SDC=$$@ \
	  $(VIEWS_PNR) scripts/views/timing_model.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep '^timing model:' $$@.log
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_session,$(mode),$(corner)))))

VIEWS_PNR_FILES = $(VIEWS_DIR)/fulton_eq.lef \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fulton_eq_$(mode)_$(corner).lib $(VIEWS_DIR)/fulton_eq_$(mode)_$(corner).sdc))
