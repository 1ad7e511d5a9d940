# Metal-only ECO: the changed nets routed alone and spliced into the patched DEF
#
#   make eco-capacity   free M6 tracks over the east memory column of a routed DEF
#   make eco            capacity, scratch route, splice, comparison, GDS and its vias
#   make eco-standin    the same on a stand-in change of the start layout

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef simulate
include $(ECO_ROOT)/tools/mru.mk
endif

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_THREADS ?= 4

# Views of the layout, as the flow reads them
ECO_MACROS = fakeram7_256x256 fakeram_32x46 fakeram7_2048x39
ECO_TECH_LEF = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_LEFS = $(ECO_TECH_LEF) $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(ECO_MACROS),$(ECO_PLATFORM)/lef/$(macro).lef)
ECO_CELL_GDS = $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Start layout, the patch and the change list
ECO_START ?= $(ECO_ROOT)/build/flow
ECO_START_DEF ?= $(ECO_START)/6_final.def
ECO_START_GDS ?= $(ECO_START)/6_final.gds
ECO_DIR ?= $(ECO_ROOT)/build/eco
ECO_PATCHED_DEF ?= $(ECO_DIR)/patched.def
ECO_NETS ?= $(ECO_DIR)/nets.txt
ECO_SCRATCH_DEF ?= $(ECO_DIR)/scratch.def
ECO_FINAL_DEF ?= $(ECO_DIR)/final/mru.def
ECO_FINAL_GDS ?= $(ECO_DIR)/final/mru.gds

# Layers of the change: the east memory column blocks M1 to M4, M5 runs
# north to south, so a wire across it runs on M6, and nothing may go on M7
ECO_BOTTOM_LAYER = M1
ECO_TOP_LAYER = M6
ECO_LAYERS = M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
ECO_COLUMN_MASTER = fakeram7_256x256

# M6 capacity over the column. Each changed net that crosses it takes one
# track, so unless a minimum is given as many tracks must be free as nets
# are listed.
ECO_CAPACITY_DEF ?= $(ECO_START_DEF)
ECO_CAPACITY_MIN ?=
ECO_CAPACITY_MARGIN_UM ?= 1.0

.PHONY: eco eco-capacity eco-route eco-splice eco-compare eco-gds eco-vias eco-standin

eco:
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/eco/eco_route.mk eco-capacity
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/eco/eco_route.mk eco-route eco-splice eco-compare
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/eco/eco_route.mk eco-gds eco-vias

eco-capacity: $(ECO_CAPACITY_DEF) $(if $(ECO_CAPACITY_MIN),,$(ECO_NETS))
	mkdir -p $(ECO_DIR)
	@TIMEFORMAT='eco-capacity: %R s'; time ( \
	  MRU_LEFS="$(ECO_LEFS)" MRU_DEF=$(ECO_CAPACITY_DEF) MRU_LAYER=$(ECO_TOP_LAYER) \
	    MRU_COLUMN_MASTER=$(ECO_COLUMN_MASTER) MRU_MARGIN_UM=$(ECO_CAPACITY_MARGIN_UM) \
	    MRU_MIN_FREE=$(or $(ECO_CAPACITY_MIN),$$(grep -cv '^#' $(ECO_NETS))) MRU_FREE_LIST=$(ECO_DIR)/capacity_free.txt \
	    $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(ECO_ROOT)/eco/m6_capacity.tcl > $(ECO_DIR)/capacity.log 2>&1; \
	  status=$$?; grep -E '^(Column|M[0-9]|PASS|FAIL)' $(ECO_DIR)/capacity.log || tail -3 $(ECO_DIR)/capacity.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(ECO_DIR)/capacity.log || echo "FAIL capacity: the check stopped"; \
	  exit $$status )

# Scratch route: the changed nets alone, every other net held as special wiring
eco-route: $(ECO_DIR)/scratch.def

$(ECO_DIR)/scratch.def: $(ECO_PATCHED_DEF) $(ECO_NETS) $(ECO_ROOT)/eco/scratch_route.tcl $(ECO_ROOT)/eco/shapes.tcl \
		$(ECO_ROOT)/flow/pre_global_route.tcl
	@TIMEFORMAT='eco-route: %R s'; time ( \
	  MRU_LEFS="$(ECO_LEFS)" MRU_DEF=$(ECO_PATCHED_DEF) MRU_NETS=$(ECO_NETS) \
	    MRU_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) MRU_TOP_LAYER=$(ECO_TOP_LAYER) MRU_COLUMN_MASTER=$(ECO_COLUMN_MASTER) \
	    MRU_GRT_SETUP=$(ECO_ROOT)/flow/pre_global_route.tcl MRU_OUT_DIR=$(ECO_DIR) MRU_OUT_DEF=$@.new \
	    $(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(ECO_ROOT)/eco/scratch_route.tcl > $(ECO_DIR)/scratch.log 2>&1; \
	  status=$$?; grep -E '^(ECO|Held|PASS|FAIL)|route: [0-9]' $(ECO_DIR)/scratch.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(ECO_DIR)/scratch.log || tail -3 $(ECO_DIR)/scratch.log; \
	  [ $$status -eq 0 ] && mv $@.new $@; exit $$status )

# Splice and the comparison with the patched DEF outside the changed nets
eco-splice: $(ECO_FINAL_DEF)

$(ECO_FINAL_DEF): $(ECO_PATCHED_DEF) $(ECO_SCRATCH_DEF) $(ECO_NETS) $(ECO_ROOT)/eco/splice_nets.py \
		$(ECO_ROOT)/eco/def_nets.py
	mkdir -p $(dir $@)
	@TIMEFORMAT='eco-splice: %R s'; time python3 $(ECO_ROOT)/eco/splice_nets.py $(ECO_PATCHED_DEF) $(ECO_SCRATCH_DEF) \
	  $(ECO_NETS) $@ --layers "$(ECO_LAYERS)" --lef $(ECO_TECH_LEF)

eco-compare: $(ECO_FINAL_DEF)
	@TIMEFORMAT='eco-compare: %R s'; time ( \
	  python3 $(ECO_ROOT)/eco/strip_nets.py $(ECO_FINAL_DEF) $(ECO_NETS) $(ECO_DIR)/final_stripped.def > /dev/null && \
	  if cmp -s $(ECO_DIR)/final_stripped.def $(ECO_PATCHED_DEF); then \
	    echo "PASS compare: the final DEF equals the patched DEF but for the wiring of the changed nets"; \
	  else echo "FAIL compare: the final DEF differs from the patched DEF outside the changed nets"; false; fi )

# GDS, merged as the flow merges its own. The technology file names its LEFs
# relative to the DEF's folder, so it is made for the ECO's own folder: with
# the flow's, a DEF elsewhere loses every via that the LEFs define.
eco-gds: $(ECO_FINAL_GDS)

$(ECO_DIR)/final/klayout.lyt: $(ECO_FINAL_DEF)
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
		--output $@ --lef-files $(ECO_LEFS) --reference-dir $(dir $@)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(ECO_DIR)/final/klayout.lyt
	@TIMEFORMAT='eco-gds: %R s'; time ( cd $(dir $@) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mru \
	  -rd in_def=$(ECO_FINAL_DEF) -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/final/merge.log 2>&1 || { tail -5 $(ECO_DIR)/final/merge.log; exit 1; } )

ECO_VIAS_GDS ?= $(ECO_FINAL_GDS)
ECO_VIAS_LYT ?= $(ECO_DIR)/final/klayout.lyt

eco-vias: $(ECO_VIAS_GDS) $(ECO_VIAS_LYT)
	@TIMEFORMAT='eco-vias: %R s'; time $(ECO_PYTHON) $(ECO_ROOT)/eco/gds_vias.py $(ECO_VIAS_GDS) $(ECO_FINAL_DEF) \
	  $(ECO_START_GDS) $(ECO_START_DEF) $(ECO_NETS) $(ECO_VIAS_LYT) --lef $(ECO_TECH_LEF)

# Stand-in change on the start layout: nets of the configuration unit that
# cross the east memory column, their wiring stripped as a patch would
ECO_STANDIN_DIR ?= $(ECO_ROOT)/build/eco_standin
ECO_STANDIN_UNIT ?= u_config
ECO_STANDIN_COUNT ?= 10

eco-standin:
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/eco/eco_route.mk eco ECO_DIR=$(ECO_STANDIN_DIR) \
		ECO_START_DEF=$(ECO_START_DEF) ECO_START_GDS=$(ECO_START_GDS)

$(ECO_STANDIN_DIR)/nets.txt: $(ECO_START_DEF) $(ECO_ROOT)/eco/standin_nets.tcl
	mkdir -p $(dir $@)
	MRU_LEFS="$(ECO_LEFS)" MRU_DEF=$(ECO_START_DEF) MRU_COLUMN_MASTER=$(ECO_COLUMN_MASTER) \
		MRU_UNIT=$(ECO_STANDIN_UNIT) MRU_COUNT=$(ECO_STANDIN_COUNT) MRU_NETS=$@ \
		$(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(ECO_ROOT)/eco/standin_nets.tcl > $(dir $@)standin.log 2>&1 \
		|| { tail -3 $(dir $@)standin.log; rm -f $@; false; }
	grep '^Stand-in' $(dir $@)standin.log

$(ECO_STANDIN_DIR)/patched.def: $(ECO_START_DEF) $(ECO_STANDIN_DIR)/nets.txt $(ECO_ROOT)/eco/strip_nets.py
	python3 $(ECO_ROOT)/eco/strip_nets.py $(ECO_START_DEF) $(ECO_STANDIN_DIR)/nets.txt $@
