# Synthesis, floorplan and placement of mru, with databases and DEF in build/

ifndef MRU_ROOT
MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
include $(MRU_ROOT)/tools/mru.mk

FLOW_HOME ?= /opt/orfs/flow
MRU_FILE_LIST ?= $(MRU_ROOT)/rtl/files.f
MRU_SYNTH = $(MRU_ROOT)/build/synth
MRU_FLOW = $(MRU_ROOT)/build/flow
MRU_RESULTS = $(MRU_FLOW)/results/asap7/mru/base
MRU_ORFS = $(MAKE) --no-print-directory -C $(MRU_ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MRU_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME)
MRU_SDC = $(wildcard $(MRU_ROOT)/constraints/*.sdc)

# Stage inputs. The floorplan and clock-tree hooks are named, every other
# script in flow/ belongs to placement.
MRU_SYNTH_INPUTS = $(MRU_FILE_LIST) $(wildcard $(dir $(MRU_FILE_LIST))*.sv) $(MRU_SDC) $(SYNTH_SCRIPT_TCL)
MRU_FLOORPLAN_HOOKS = $(addprefix $(MRU_ROOT)/flow/, outline.tcl scan_swap.tcl floorplan.tcl pdn.tcl pins.tcl)
MRU_CTS_HOOKS = $(addprefix $(MRU_ROOT)/flow/, cts.tcl cts_post.tcl sram_clocks.tcl scan_restitch.tcl hold_kinds.tcl \
	hold_branches.tcl)
MRU_GRT_HOOKS = $(addprefix $(MRU_ROOT)/flow/, pre_global_route.tcl post_global_route.tcl hold_kinds.tcl \
	hold_branches.tcl)
MRU_ROUTE_HOOKS = $(addprefix $(MRU_ROOT)/flow/, hold_trim.tcl hold_trim_view.tcl) $(MRU_SDC)
MRU_PLACE_HOOKS = $(filter-out $(MRU_FLOORPLAN_HOOKS) $(MRU_CTS_HOOKS) $(MRU_GRT_HOOKS) $(MRU_ROUTE_HOOKS), \
	$(wildcard $(MRU_ROOT)/flow/*.tcl))
MRU_FLOORPLAN_INPUTS = $(MRU_ROOT)/flow/config.mk $(MRU_SDC) $(MRU_FLOORPLAN_HOOKS)

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a checksum file that is rewritten only when the sums
# of its inputs change.
MRU_STAMPS = $(MRU_ROOT)/build/stamps
define stamp_inputs
mkdir -p $(MRU_STAMPS)
md5sum $(sort $(2)) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place stamps-forced

$(MRU_STAMPS)/synth.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_SYNTH_INPUTS))

$(MRU_STAMPS)/floorplan.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_FLOORPLAN_INPUTS))

$(MRU_STAMPS)/place.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_PLACE_HOOKS))

$(MRU_STAMPS)/cts.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_CTS_HOOKS))

$(MRU_STAMPS)/grt.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_GRT_HOOKS))

$(MRU_STAMPS)/route.md5: stamps-forced
	$(call stamp_inputs,$@,$(MRU_ROUTE_HOOKS))

# Synthesis at the slow corner
synth: $(MRU_SYNTH)/mru.v

$(MRU_SYNTH)/mru.v: $(MRU_STAMPS)/synth.md5
	mkdir -p $(MRU_SYNTH)
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) $(SYNTH_SCRIPT_TCL) $(MRU_ROOT) $(MRU_FILE_LIST) \
		$(MRU_ROOT)/constraints/mru_fast_func.sdc $(MRU_SYNTH) $(SYNTH_THREADS) > $(MRU_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(MRU_SYNTH)/synth.log; false)
	grep -h "FLOW-040" $(MRU_SYNTH)/synth.log

# Floorplan
floorplan: $(MRU_FLOW)/2_floorplan.def

$(MRU_FLOW)/2_floorplan.def: $(MRU_SYNTH)/mru.v $(MRU_STAMPS)/floorplan.md5
	$(MRU_ORFS) do-yosys do-1_synth do-floorplan
	$(MRU_ORFS) 2_floorplan.odb.def
	cp $(MRU_RESULTS)/2_floorplan.odb $(MRU_FLOW)/2_floorplan.odb
	cp $(MRU_RESULTS)/2_floorplan.odb.def $@

# Placement: global, then detailed
place: $(MRU_FLOW)/3_place.def

$(MRU_FLOW)/3_place.def: $(MRU_FLOW)/2_floorplan.def $(MRU_STAMPS)/place.md5
	$(MRU_ORFS) do-place
	! grep -h "not found\|does nothing" $(MRU_FLOW)/logs/asap7/mru/base/2_1_floorplan.log $(MRU_FLOW)/logs/asap7/mru/base/3_*.log
	$(MRU_ORFS) 3_3_place_gp.odb.def 3_place.odb.def
	cp $(MRU_RESULTS)/3_3_place_gp.odb $(MRU_FLOW)/3_3_place_gp.odb
	cp $(MRU_RESULTS)/3_3_place_gp.odb.def $(MRU_FLOW)/3_3_place_gp.def
	cp $(MRU_RESULTS)/3_place.odb $(MRU_FLOW)/3_place.odb
	cp $(MRU_RESULTS)/3_place.odb.def $@

# Floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(MRU_FLOW)/3_place.def
	MRU_DEF=$< MRU_CONFIG=$(MRU_ROOT)/flow/config.mk MRU_NETLIST=$(MRU_SYNTH)/mru.v FLOW_HOME=$(FLOW_HOME) \
		openroad -exit $(MRU_ROOT)/scripts/check_floorplan.tcl

# Clock tree, routing and the final database
.PHONY: cts grt route final
cts: $(MRU_FLOW)/4_cts.def
grt: $(MRU_FLOW)/5_1_grt.odb
route: $(MRU_FLOW)/5_route.def
final: $(MRU_FLOW)/6_final.def

$(MRU_FLOW)/4_cts.def: $(MRU_FLOW)/3_place.def $(MRU_STAMPS)/cts.md5
	$(MRU_ORFS) do-cts
	$(MRU_ORFS) 4_cts.odb.def
	cp $(MRU_RESULTS)/4_cts.odb $(MRU_FLOW)/4_cts.odb
	cp $(MRU_RESULTS)/4_cts.odb.def $@

$(MRU_FLOW)/5_1_grt.odb: $(MRU_FLOW)/4_cts.def $(MRU_STAMPS)/grt.md5
	$(MRU_ORFS) do-grt
	cp $(MRU_RESULTS)/5_1_grt.odb $@

$(MRU_FLOW)/5_route.def: $(MRU_FLOW)/5_1_grt.odb $(MRU_STAMPS)/route.md5
	$(MRU_ORFS) do-route
	$(MRU_ORFS) 5_route.odb.def
	cp $(MRU_RESULTS)/5_route.odb $(MRU_FLOW)/5_route.odb
	cp $(MRU_RESULTS)/5_route.odb.def $@

$(MRU_FLOW)/6_final.def: $(MRU_FLOW)/5_route.def
	$(MRU_ORFS) do-finish
	$(MRU_ORFS) do-gds
	$(MRU_ORFS) 6_final.odb.def
	cp $(MRU_RESULTS)/6_final.odb $(MRU_FLOW)/6_final.odb
	cp $(MRU_RESULTS)/6_final.odb.def $@
	cp $(MRU_RESULTS)/6_final.gds $(MRU_FLOW)/6_final.gds
