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
# With the middle of the channel under its density cap (channel_density.tcl),
# global route still overflowed by a few tracks at the memory edges with the
# placer aiming demand at capacity; aimed at 90% it routes. At 80% without
# the cap the placer spread all the logic, and placement's repair put in
# 2,628 buffers in place of 740, for about 1 mW more in the workload.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = $(MRU_ROOT)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MRU_ROOT)/flow/post_global_place.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: own structure before the tree, repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MRU_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(MRU_ROOT)/flow/cts_post.tcl

# Routing: clock nets from M5 up, where the tree was estimated
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(MRU_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MRU_ROOT)/flow/post_global_route.tcl

# Repair margins in ps. Setup repair at global route starts only below its
# margin, and with 10 ps the outcome swung between +25 and +80 ps with the
# placement. At 50 ps it ended 74 ps ahead of sign-off's slow corner and
# sized cells up for slack that nothing needed; at 30 ps it ends 46 ps ahead
# and the workload takes about 0.3 mW less.
export SETUP_SLACK_MARGIN = 30
export TNS_END_PERCENT = 100

# Hold margins by kind of path, beyond the 10 ps uncertainty: the worst
# amount by which the flow's estimate exceeded sign-off's hold slack for the
# kind on a trial layout, plus 2 ps (doc/plan.rst, Hold repair and chain
# order). After the tree on placement estimates, at global route on its
# own. The flow's own repair at global route pads every kind to the smallest
# margin first.
export MRU_HOLD_MARGINS_CTS = scan_within 10 scan_across 17 scan_head 28 receive_pin 25 input_port 25 \
	passthrough_in 9 flop_to_flop 21 sram 13 output_port 11 default 21
export MRU_HOLD_MARGINS_GRT = scan_within 8 scan_across 11 scan_head 32 receive_pin 23 input_port 24 \
	passthrough_in 7 flop_to_flop 18 sram 14 output_port 8 default 18
export HOLD_SLACK_MARGIN = 7

# Hold buffers come off the setup paths within this many ps of the worst
# slack (plan, Hold repair and chain order)
export MRU_HOLD_BRANCH_WINDOW = 40

# Hold buffers that extraction shows unneeded after routing: the last
# buffer of a string at register or SRAM data pins goes where every mode
# and corner keeps this much hold slack without it, one per string a round
export PRE_FILLCELL_TCL = $(MRU_ROOT)/flow/hold_trim.tcl
export MRU_HOLD_TRIM_ROUNDS = 5
export MRU_HOLD_TRIM_MARGIN = 5
# Strings fed from an input port keep 12 ps. At 5 ps sign-off read the
# ingress data paths up to 6.5 ps lower than the trim's own views. On the
# first layout at 0.800 ns, trimmed at 10 ps, sign-off read the port paths
# down to +0.2 ps at FF (pl0_rx_valid to u_rx0.frame_state[1] in shift),
# 9.8 ps below the trim's margin; 9.8 ps and 2 ps of allowance give 12 ps.
export MRU_HOLD_TRIM_MARGIN_PORT = 12
# The last hold fix pads paths that the trim's views read below 4 ps.
# Those views read pl1_tx_credit's path 2.7 ps above sign-off (-1.4 against
# -4.1 ps at FF, with the reference register picked per corner). A path
# between registers is padded only where every view leaves its endpoint
# 50 ps of setup: a BUFx2 takes 24 to 35 ps at SS up to 2.9 fF and 20 ps of
# input slew (the kit's timing tables), and 15 ps allow for its wires.
export MRU_HOLD_FIX_BOUND = 4
export MRU_HOLD_FIX_SETUP_MARGIN = 50
