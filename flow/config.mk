# Fulton-EQ layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_HOME := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = fulton_eq
export DESIGN_NICKNAME = fulton_eq
export SYNTH_NETLIST_FILES ?= $(DESIGN_HOME)/build/syn/fulton_eq.v
export SDC_FILE ?= $(DESIGN_HOME)/constraints/fulton_eq_func.sdc

# Memories
MACRO_NAMES = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT; SLVT is for critical paths and RVT for leakage.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list unconditionally, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Threads
export NUM_CORES = 8

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
# floorplan.tcl turns the released L into DIE_AREA and CORE_AREA polygons: the full rectangle of the
# core and its northeast notch in um, and the margin to the die. Release 1.0 sized them at 54%
# utilization with a height of 0.7692 times the width. CORE_UTILIZATION is unset there.
export CORE_UTILIZATION = 54
export CORE_SIZE = 369.306 284.040
export NOTCH_SIZE = 184.680 142.020
export CORE_MARGIN = 1.08

# Macros and taps
# Halos of 2 um leave 14 um rows in the 18 um bank channels.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The cells fill about a third of the core left free by the macros, so a moderate target keeps
# each unit compact instead of spreading it over the whole L.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Setup is repaired once after detailed placement, so that the placed timing shows what the
# logic needs rather than what sizing alone would fix.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Scan chains
# The chains are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# cts_post.tcl repairs setup and hold against the built tree, after the constraints are read again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired with 5 ps in hand at both corners, for the difference between the flow's
# parasitics and extraction. The SRAM clocks are set early on the tree, so the margin costs few cells.
export HOLD_SLACK_MARGIN = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Register clock skew trim on the routed layout, run after detailed routing and ahead of the
# routed-timing repair
export CLOCK_TRIM_TCL = $(FLOW_DIR)/clock_trim.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_slack.tcl
