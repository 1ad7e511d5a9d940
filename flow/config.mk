# OpenROAD-flow-scripts settings for mru, by stage

MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(MRU_ROOT)/tools/mru.mk

export DESIGN_NAME = mru
export PLATFORM = asap7
export WORK_HOME = $(MRU_ROOT)/build/flow
export NUM_CORES = 8

# Synthesis runs before the flow (flow/flow.mk)
export SYNTH_NETLIST_FILES = $(MRU_ROOT)/build/synth/mru.v
export MRU_CONSTRAINTS = $(MRU_ROOT)/constraints
export SDC_FILE = $(MRU_CONSTRAINTS)/mru_flow.sdc

# Cells, SRAMs and corners. Every SRAM has a typical view only, which serves
# both corners.
# SLVT is loaded for the clock tree: with LVT buffers core_clk insertion was
# 366 ps at the slow corner against 350, with SLVT 315.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MRU_MACROS = fakeram7_256x256 fakeram_32x46 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach macro,$(MRU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MRU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(MRU_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(MRU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MRU_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MRU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MRU_ROOT)/flow/pins.tcl

# Routing layers: signals on M2 to M7 (M1 holds the cell pins and rails),
# nothing above M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(MRU_ROOT)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MRU_ROOT)/flow/post_global_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: own structure before the tree, repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MRU_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(MRU_ROOT)/flow/cts_post.tcl

# Routing: clock nets from M5 up, where the tree was estimated
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = $(MRU_ROOT)/flow/post_global_route.tcl

# Repair margins in ps: sign-off times each corner alone with extracted
# parasitics, so the flow keeps a little ahead of it. Setup repair at
# global route starts only below its margin, and with 10 ps the outcome
# swung between +25 and +80 ps with the placement; at 50 ps it runs on
# every placement.
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 50
export TNS_END_PERCENT = 100
