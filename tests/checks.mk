# Checks of the targets that sign-off does not measure (included by the top Makefile)
#
#   make clock-report   clock tree figures of the database after the tree
#   make vt-mix         SLVT share of the cells in a DEF
#   make power-split    workload power by category, from the power table of sign-off
#   make power-domains  the same power split between core_clk, lnk_clk and leakage
#   make gate-enables   enable slack and clock advance of the local clock gates
#   make receive-buffers  buffers before and after the framing branch of the receive pins
#   make hold-buffers   hold buffers of the final layout by kind, against their limit
#   make spare-report   spare cells by type, area and clock branch, none in a keep-out
#   make setup-path-holds  no hold buffer on sign-off's worst setup path at SS
#   make register-groups  register groups of the synthesized netlist, for the plan
#   make scan-shift     every scan chain of the placed netlist shifted through
#   make xcheck         no control output unknown after reset
#   make check-floorplan-edited  the floorplan check on a placed DEF changed by a script
#   make flow-grt-edited  the flow's global route stage with a script before it, for a bad input
#   make handoff-check  the hand-off views in build/handoff, each read as its user would
#   make handoff-check-baseline  the hand-off's LEF and SDC the same as a baseline hand-off's
#   make eco-capacity   free M6 tracks over the east memory column (eco/eco_route.mk)
#   make check-cases    each check on its bad input from tests/cases, which it must fail

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef simulate
include $(CHECK_ROOT)/tools/mru.mk
endif

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
CHECK_BUILD = $(CHECK_ROOT)/build

# A case file sets the inputs of one check (make CHECK_CASE=FILE TARGET)
ifdef CHECK_CASE
include $(CHECK_CASE)
endif

ifndef ECO_ROOT
include $(CHECK_ROOT)/eco/eco_route.mk
endif

.PHONY: clock-report vt-mix scan-shift xcheck check-floorplan-edited flow-grt-edited check-cases handoff-check-cases

# Clock tree: insertion, skew, gate spread and gated share at both corners
CLOCK_REPORT_DB ?= $(CHECK_BUILD)/flow/4_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_LIMITS ?=
CHECK_THREADS ?= 4

clock-report:
	mkdir -p $(CHECK_BUILD)/checks
	cd $(CHECK_ROOT) && MRU_DB=$(CLOCK_REPORT_DB) MRU_SPEF=$(CLOCK_REPORT_SPEF) $(CLOCK_REPORT_LIMITS) \
		$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CHECK_BUILD)/checks/clock_report.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|^clock |^(core|lnk)_clk ' $(CHECK_BUILD)/checks/clock_report.log \
		|| tail -3 $(CHECK_BUILD)/checks/clock_report.log; exit $$status

# Local clock gates: enable slack at the slow and fast corners and how far
# each gate's clock pin runs ahead of its flops. Placement is read with
# ideal clocks, since its gated nets are not buffered yet.
GATE_ENABLES_DB ?= $(CHECK_BUILD)/flow/4_cts.odb
GATE_ENABLES_CLOCKS ?= $(if $(findstring 3_place,$(GATE_ENABLES_DB)),ideal,propagated)

.PHONY: gate-enables receive-buffers hold-buffers register-groups
gate-enables:
	set -o pipefail; cd $(CHECK_ROOT) && MRU_DB=$(GATE_ENABLES_DB) MRU_CLOCKS=$(GATE_ENABLES_CLOCKS) \
		$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit scripts/gate_enables.tcl | sed -n '/^Local gate enables/,$$p'

# Buffers on the plane receive data pins, on each side of the framing branch
RECEIVE_BUFFERS_DB ?= $(CHECK_BUILD)/flow/6_final.odb
receive-buffers:
	set -o pipefail; cd $(CHECK_ROOT) && MRU_DB=$(RECEIVE_BUFFERS_DB) $(OPENROAD_EXE) -exit scripts/receive_buffers.tcl \
		| sed -n '/^Receive data buffers/,$$p;/^FAIL/p'

# Hold buffers by the paths they pad, with the specification's limit
HOLD_BUFFERS_DB ?= $(CHECK_BUILD)/flow/6_final.odb
HOLD_BUFFERS_LIMIT ?= 11000

hold-buffers:
	mkdir -p $(CHECK_BUILD)/checks
	cd $(CHECK_ROOT) && MRU_DB=$(HOLD_BUFFERS_DB) MRU_HOLD_LIMIT=$(HOLD_BUFFERS_LIMIT) \
		$(OPENROAD_EXE) -exit scripts/hold_buffers.tcl > $(CHECK_BUILD)/checks/hold_buffers.log 2>&1; \
		status=$$?; awk '/^Hold buffers of/ { table = 1 } table || /^FAIL/' $(CHECK_BUILD)/checks/hold_buffers.log; \
		[ $$status -eq 0 ] || grep -q '^FAIL' $(CHECK_BUILD)/checks/hold_buffers.log || tail -3 $(CHECK_BUILD)/checks/hold_buffers.log; \
		exit $$status

register-groups:
	python3 $(CHECK_ROOT)/scripts/register_groups.py $(CHECK_BUILD)/synth

# Spare cells by type, area and clock branch, and the ones in use
SPARE_REPORT_DB ?= $(CHECK_BUILD)/flow/6_final.odb

.PHONY: spare-report
spare-report:
	mkdir -p $(CHECK_BUILD)/checks
	cd $(CHECK_ROOT) && MRU_DB=$(SPARE_REPORT_DB) $(OPENROAD_EXE) -exit scripts/spare_report.tcl \
		> $(CHECK_BUILD)/checks/spare_report.log 2>&1; \
		status=$$?; sed -n '/^Spare cells of/,$$p' $(CHECK_BUILD)/checks/spare_report.log; \
		[ $$status -eq 0 ] || grep -q '^FAIL' $(CHECK_BUILD)/checks/spare_report.log || tail -3 $(CHECK_BUILD)/checks/spare_report.log; \
		exit $$status

# The worst setup path of sign-off's slow corner, over both modes, with
# no hold buffer on it
SETUP_PATH_TIMING ?= $(CHECK_BUILD)/signoff/mru_fast/timing
SETUP_PATH_REPORTS ?= $(foreach mode,func shift,$(SETUP_PATH_TIMING)/$(mode)/SS/setup.rpt)

.PHONY: setup-path-holds
setup-path-holds:
	python3 $(CHECK_ROOT)/scripts/setup_path_holds.py $(SETUP_PATH_REPORTS)

# Threshold voltage mix of the cells
VT_MIX_DEF ?= $(CHECK_BUILD)/flow/6_final.def

vt-mix:
	python3 $(CHECK_ROOT)/scripts/vt_mix.py $(VT_MIX_DEF)

# Workload power by category: the clock network is traced in the final DEF
POWER_SPLIT_TABLE ?= $(CHECK_BUILD)/signoff/mru/power/instances.tsv
POWER_SPLIT_DEF ?= $(CHECK_BUILD)/flow/6_final.def
POWER_SPLIT_CASE_INPUTS ?=

.PHONY: power-split
power-split: $(POWER_SPLIT_CASE_INPUTS)
	python3 $(CHECK_ROOT)/scripts/power_split.py $(POWER_SPLIT_TABLE) $(POWER_SPLIT_DEF)

# The fast grade's power by clock; POWER_TOTAL_MW is sign-off's power_mw
POWER_DOMAINS_TABLE ?= $(CHECK_BUILD)/signoff/mru_fast/power/instances.tsv
POWER_TOTAL_MW ?=
.PHONY: power-domains
power-domains: $(POWER_SPLIT_CASE_INPUTS)
	python3 $(CHECK_ROOT)/scripts/power_domains.py $(POWER_DOMAINS_TABLE) $(POWER_SPLIT_DEF) \
		$(if $(POWER_TOTAL_MW),--total-mw $(POWER_TOTAL_MW))

# Scan shift on the placed netlist, with the chain list that stitching wrote.
# The kit's cell models are RVT only; LVT and SLVT copies are made from them
# by name, since the flavours differ in timing alone.
SCAN_DB ?= $(CHECK_BUILD)/flow/6_final.odb
SCAN_CHAINS ?= $(CHECK_BUILD)/flow/results/asap7/mru/base/scan_chains.txt
SCAN_BUILD = $(CHECK_BUILD)/scan
SCAN_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(SCAN_BUILD)/cells_%.v: $(SCAN_CELLS)
	mkdir -p $(SCAN_BUILD)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(SCAN_BUILD)/mru.v: $(SCAN_DB) $(CHECK_ROOT)/tests/scan/netlist.tcl
	mkdir -p $(SCAN_BUILD)
	MRU_DB=$(SCAN_DB) MRU_NETLIST=$@ $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/scan/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
		|| (tail -5 $(SCAN_BUILD)/netlist.log; false)

scan-shift: $(SCAN_BUILD)/mru.v $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v
	python3 $(CHECK_ROOT)/tests/scan/scan_chains.py $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.svh
	printf '%s\n' $(SCAN_CELLS) $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v \
		$(wildcard $(CHECK_ROOT)/tb/models/fakeram*.v) $(SCAN_BUILD)/mru.v \
		$(CHECK_ROOT)/tests/scan/scan_tb.sv > $(SCAN_BUILD)/files.f
	cd $(SCAN_BUILD) && $(call simulate_netlist,files.f,scan_tb,-I $(SCAN_BUILD)) > sim.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|passed|holds|after' sim.log | head -60 || true; \
		[ $$status -eq 0 ] || tail -3 sim.log; exit $$status

# Four-state run of the RTL through reset and a few idle cycles
XCHECK_BUILD = $(CHECK_BUILD)/xcheck
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(wildcard $(CHECK_ROOT)/tb/models/*.v) $(addprefix $(CHECK_ROOT)/,$(shell cat $(CHECK_ROOT)/rtl/files.f)) \
		$(CHECK_ROOT)/tests/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/files.f
	cd $(XCHECK_BUILD) && $(call simulate,files.f,xcheck_tb,$(XCHECK_ARGS)) > sim.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|passed' sim.log || tail -3 sim.log; exit $$status

# Floorplan check on a placed DEF that a Tcl script (FLOORPLAN_EDIT, run by
# tclsh with the DEF in and out) has changed first
FLOORPLAN_DEF ?= $(CHECK_BUILD)/flow/3_place.def
FLOORPLAN_EDIT ?=

check-floorplan-edited:
	test -n "$(FLOORPLAN_EDIT)"
	mkdir -p $(CHECK_BUILD)/checks
	tclsh $(FLOORPLAN_EDIT) $(FLOORPLAN_DEF) $(CHECK_BUILD)/checks/floorplan_edited.def
	MRU_DEF=$(CHECK_BUILD)/checks/floorplan_edited.def MRU_CONFIG=$(CHECK_ROOT)/flow/config.mk \
		MRU_NETLIST=$(CHECK_BUILD)/synth/mru.v FLOW_HOME=$(FLOW_HOME) \
		openroad -exit $(CHECK_ROOT)/scripts/check_floorplan.tcl

# The flow's global route stage, run again from the build's clock-tree
# database in a folder of its own, with a script (GRT_EDIT) in place of the
# hook before global route. The stage must stop before detailed routing if
# global route ends with overflow.
GRT_EDIT ?=
GRT_CHECK_DIR = $(CHECK_BUILD)/checks/grt
GRT_CHECK_RESULTS = $(GRT_CHECK_DIR)/results/asap7/mru/base

flow-grt-edited:
	test -n "$(GRT_EDIT)"
	rm -rf $(GRT_CHECK_DIR)
	mkdir -p $(GRT_CHECK_RESULTS)
	cp $(CHECK_BUILD)/flow/results/asap7/mru/base/4_cts.odb $(CHECK_BUILD)/flow/results/asap7/mru/base/4_cts.sdc \
		$(GRT_CHECK_RESULTS)/
	$(MAKE) --no-print-directory -C $(CHECK_ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_ROOT)/flow/config.mk \
		FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(GRT_CHECK_DIR) NUM_CORES=$(CHECK_THREADS) \
		PRE_GLOBAL_ROUTE_TCL=$(GRT_EDIT) do-grt

# Hand-off views. LEF and Liberty go into a top of their own, one mode and
# corner per session, slow before fast, which the fast session compares
# against. The SDC and SPEF are read against the hand-off netlist, the GDS
# and the database against the hand-off DEF. The checks never rebuild a
# view. A case can name its own file for any view, and the files that it
# makes for them (HANDOFF_CASE_INPUTS).
HANDOFF_VIEWS_DIR ?= $(CHECK_BUILD)/handoff
HANDOFF_CHECK_DIR = $(CHECK_BUILD)/checks/handoff
# Constraint sets as in constraints/: each mode at the mission grade and at
# the fast grade
HANDOFF_MODES ?= func shift fast_func fast_shift
HANDOFF_CORNERS ?= slow fast
HANDOFF_LEF ?= $(HANDOFF_VIEWS_DIR)/mru.lef
HANDOFF_NETLIST ?= $(HANDOFF_VIEWS_DIR)/mru.v
HANDOFF_DEF ?= $(HANDOFF_VIEWS_DIR)/mru.def
HANDOFF_GDS ?= $(HANDOFF_VIEWS_DIR)/mru.gds
HANDOFF_ODB ?= $(HANDOFF_VIEWS_DIR)/mru.odb
HANDOFF_CASE_INPUTS ?=
$(foreach mode,func shift fast_func fast_shift,$(foreach corner,slow fast,\
	$(eval HANDOFF_LIBERTY_$(mode)_$(corner) ?= $(HANDOFF_VIEWS_DIR)/mru_$(mode)_$(corner).lib)))
$(foreach mode,func shift fast_func fast_shift,$(eval HANDOFF_SDC_$(mode) ?= $(HANDOFF_VIEWS_DIR)/mru_$(mode).sdc))
$(foreach mode,func shift fast_func fast_shift,\
	$(eval HANDOFF_SDC_$(mode)_resolved ?= $(HANDOFF_VIEWS_DIR)/mru_$(mode)_resolved.sdc))
$(foreach corner,slow fast,$(eval HANDOFF_SPEF_$(corner) ?= $(HANDOFF_VIEWS_DIR)/mru_$(corner).spef))
HANDOFF_SCAN_DEF ?= $(HANDOFF_DEF)
HANDOFF_SCAN_CHAINS ?= $(HANDOFF_VIEWS_DIR)/scan_chains.txt
HANDOFF_MODEL_FLAT ?= $(HANDOFF_VIEWS_DIR)/model_vs_flat.txt

# The timing views are read by OpenROAD, as chip integration reads them. The
# database is the layout tool's own and only that tool reads it.
HANDOFF_STA ?= openroad
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SESSION = MRU_CHECK_DIR=$(HANDOFF_CHECK_DIR) FLOW_HOME=$(FLOW_HOME)
HANDOFF_SCRIPT = -threads $(CHECK_THREADS) -exit $(CHECK_ROOT)/scripts/handoff_check.tcl

# A session's own lines, and the end of its log if it stopped without a FAIL line
handoff_result = grep -E '^(PASS|FAIL|NOTE)|^  \|' $(1); [ $(2) -eq 0 ] || grep -q '^FAIL' $(1) || tail -3 $(1)

# The comparison with a baseline hand-off runs where HANDOFF_BASELINE names
# one, and is counted as not run otherwise
HANDOFF_CHECKS = handoff-check-liberty handoff-check-sdc handoff-check-spef handoff-check-gds handoff-check-odb \
	handoff-check-scan handoff-check-model handoff-check-grades $(if $(HANDOFF_BASELINE),handoff-check-explained)
HANDOFF_CHECKS_NOT_RUN = $(if $(HANDOFF_BASELINE),,handoff-check-explained)
.PHONY: handoff-check $(HANDOFF_CHECKS) handoff-check-explained

handoff-check:
	@passed=0; failed=0; not_run=0; \
	for check in $(HANDOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECK_ROOT)/tests/checks.mk $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	for check in $(HANDOFF_CHECKS_NOT_RUN); do \
	  echo "== $$check not run: HANDOFF_BASELINE names no baseline hand-off"; not_run=$$((not_run + 1)); \
	done; \
	echo "$$passed passed, $$failed failed$$([ $$not_run -eq 0 ] || echo ", $$not_run not run")"; \
	test $$failed -eq 0

handoff-check-liberty: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); rm -f $(HANDOFF_CHECK_DIR)/ports_*.txt; status=0; \
	for view in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):$(HANDOFF_LIBERTY_$(mode)_$(corner)):$(HANDOFF_SDC_$(mode)))); do \
	  IFS=: read mode corner lib sdc <<< "$$view"; log=$(HANDOFF_CHECK_DIR)/liberty_$${mode}_$$corner.log; \
	  $(HANDOFF_SESSION) MRU_CHECK=liberty MRU_MODE=$$mode MRU_CORNER=$$corner MRU_LEF=$(HANDOFF_LEF) MRU_LIB=$$lib \
	    MRU_SDC=$$sdc \
	    $(HANDOFF_STA) $(HANDOFF_SCRIPT) > $$log 2>&1; code=$$?; [ $$code -eq 0 ] || status=1; \
	  $(call handoff_result,$$log,$$code); \
	done; exit $$status

handoff-check-sdc: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); status=0; \
	for view in $(foreach mode,$(HANDOFF_MODES),$(mode):$(HANDOFF_SDC_$(mode)) $(mode)_resolved:$(HANDOFF_SDC_$(mode)_resolved)); do \
	  IFS=: read mode sdc <<< "$$view"; log=$(HANDOFF_CHECK_DIR)/sdc_$$mode.log; \
	  $(HANDOFF_SESSION) MRU_CHECK=sdc MRU_MODE=$$mode MRU_SDC=$$sdc MRU_NETLIST=$(HANDOFF_NETLIST) \
	    $(HANDOFF_STA) $(HANDOFF_SCRIPT) > $$log 2>&1; code=$$?; [ $$code -eq 0 ] || status=1; \
	  $(call handoff_result,$$log,$$code); \
	done; exit $$status

handoff-check-spef: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); status=0; \
	for view in $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_SPEF_$(corner))); do \
	  IFS=: read corner spef <<< "$$view"; log=$(HANDOFF_CHECK_DIR)/spef_$$corner.log; \
	  $(HANDOFF_SESSION) MRU_CHECK=spef MRU_CORNER=$$corner MRU_SPEF=$$spef MRU_NETLIST=$(HANDOFF_NETLIST) \
	    $(HANDOFF_STA) $(HANDOFF_SCRIPT) > $$log 2>&1; code=$$?; [ $$code -eq 0 ] || status=1; \
	  $(call handoff_result,$$log,$$code); \
	done; exit $$status

handoff-check-gds: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_PYTHON) $(CHECK_ROOT)/scripts/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_DEF) > $(HANDOFF_CHECK_DIR)/gds.log 2>&1; \
	  status=$$?; $(call handoff_result,$(HANDOFF_CHECK_DIR)/gds.log,$$status); exit $$status

handoff-check-odb: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_SESSION) MRU_CHECK=odb MRU_ODB=$(HANDOFF_ODB) MRU_DEF=$(HANDOFF_DEF) \
	  $(OPENROAD_EXE) $(HANDOFF_SCRIPT) > $(HANDOFF_CHECK_DIR)/odb.log 2>&1; \
	  status=$$?; $(call handoff_result,$(HANDOFF_CHECK_DIR)/odb.log,$$status); exit $$status

# Scan chains traced again, in the DEF by OpenROAD, must give the list that
# was handed over (its first line names the file it was traced in)
handoff-check-scan: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); log=$(HANDOFF_CHECK_DIR)/scan_chains.log; traced=$(HANDOFF_CHECK_DIR)/scan_chains.txt; \
	rm -f $$traced; MRU_DB=$(HANDOFF_SCAN_DEF) MRU_OUT=$$traced FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_STA) -exit $(CHECK_ROOT)/scripts/handoff_scan_chains.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  if [ ! -s $(HANDOFF_SCAN_CHAINS) ]; then \
	    echo "FAIL scan chains: no list $(HANDOFF_SCAN_CHAINS)" >> $$log; status=1; \
	  elif cmp -s <(tail -n +2 $$traced) <(tail -n +2 $(HANDOFF_SCAN_CHAINS)); then \
	    echo "PASS scan chains: $$(sed -n 's/^scan chains: //p' $$log); $(notdir $(HANDOFF_SCAN_CHAINS)) lists the same" >> $$log; \
	  else \
	    echo "FAIL scan chains: $(notdir $(HANDOFF_SCAN_CHAINS)) differs from the trace of $(notdir $(HANDOFF_SCAN_DEF)):\
	      $$(diff <(tail -n +2 $$traced) <(tail -n +2 $(HANDOFF_SCAN_CHAINS)) | sed -n 2p)" >> $$log; status=1; \
	  fi; \
	fi; $(call handoff_result,$$log,$$status); exit $$status

# Models against the flat figures that were handed over: each model is timed
# again in a top of its own, one mode and corner per session
handoff-check-model: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); status=0; views=; \
	for view in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):$(HANDOFF_LIBERTY_$(mode)_$(corner)):$(HANDOFF_SDC_$(mode)))); do \
	  IFS=: read mode corner lib sdc <<< "$$view"; stem=$(HANDOFF_CHECK_DIR)/timing_$${mode}_$$corner; \
	  $(HANDOFF_SESSION) MRU_SIDE=model MRU_MODE=$$mode MRU_CORNER=$$corner MRU_LEF=$(HANDOFF_LEF) MRU_LIB=$$lib MRU_SDC=$$sdc \
	    MRU_OUT=$${stem}_model.txt $(HANDOFF_STA) -threads $(CHECK_THREADS) -exit $(CHECK_ROOT)/scripts/handoff_port_timing.tcl \
	    > $${stem}_model.log 2>&1; code=$$?; [ $$code -eq 0 ] || { status=1; $(call handoff_result,$${stem}_model.log,$$code); }; \
	  views="$$views $$mode:$$corner:$$lib:$$stem"; \
	done; [ $$status -eq 0 ] || exit 1; \
	log=$(HANDOFF_CHECK_DIR)/model_vs_flat.log; \
	python3 $(CHECK_ROOT)/scripts/handoff_model_flat.py --recorded $(HANDOFF_MODEL_FLAT) \
	  --out $(HANDOFF_CHECK_DIR)/model_vs_flat.txt $$views > $$log 2>&1; status=$$?; \
	$(call handoff_result,$$log,$$status); exit $$status

# The fast grade's constraints against the mission grade's in the same
# hand-off: only comments and core_clk's period may differ
HANDOFF_GRADES_VIEWS ?= $(HANDOFF_VIEWS_DIR)

handoff-check-grades: $(HANDOFF_CASE_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR); log=$(HANDOFF_CHECK_DIR)/grades.log; \
	python3 $(CHECK_ROOT)/scripts/handoff_diff.py --fail-on-unexplained --views $(HANDOFF_GRADES_VIEWS) \
	  --out $(HANDOFF_CHECK_DIR)/grades_diff.txt > $$log 2>&1; status=$$?; \
	$(call handoff_result,$$log,$$status); exit $$status

# LEF and SDC of the hand-off against a baseline hand-off: every difference
# of a known kind (handoff-check-explained), or none at all for views that
# must not have changed (make handoff-check-baseline HANDOFF_BASELINE=FOLDER)
HANDOFF_BASELINE ?=
HANDOFF_BASELINE_VIEWS ?= $(HANDOFF_VIEWS_DIR)

define handoff_baseline
@mkdir -p $(HANDOFF_CHECK_DIR); log=$(HANDOFF_CHECK_DIR)/$(1).log; \
if [ -z "$(HANDOFF_BASELINE)" ]; then \
  echo "FAIL baseline: HANDOFF_BASELINE names no folder" > $$log; status=1; \
else \
  python3 $(CHECK_ROOT)/scripts/handoff_diff.py $(2) --baseline $(HANDOFF_BASELINE) --views $(HANDOFF_BASELINE_VIEWS) \
    --out $(HANDOFF_CHECK_DIR)/$(1)_diff.txt > $$log 2>&1; status=$$?; \
fi; $(call handoff_result,$$log,$$status); exit $$status
endef

.PHONY: handoff-check-baseline
handoff-check-baseline: $(HANDOFF_CASE_INPUTS)
	$(call handoff_baseline,baseline,--fail-on-difference)

handoff-check-explained: $(HANDOFF_CASE_INPUTS)
	$(call handoff_baseline,explained,--fail-on-unexplained)

# Generated constraints and design description agree with their parts
CONSTRAINTS_ROOT ?= $(CHECK_ROOT)
.PHONY: constraints-check
constraints-check: $(CONSTRAINTS_SETUP)
	MRU_CONSTRAINTS_ROOT=$(CONSTRAINTS_ROOT) python3 $(CHECK_ROOT)/scripts/constraints.py --check

# Bad inputs: each case names its check (CASE_TARGET), which must fail on it
# with the line that the case expects (CASE_EXPECT)
HANDOFF_CASES = $(addprefix $(CHECK_ROOT)/tests/cases/,handoff_liberty_no_pin.mk handoff_liberty_no_arcs.mk \
	handoff_liberty_fast_is_slow.mk handoff_sdc_unknown_port.mk handoff_spef_unknown_net.mk handoff_gds_small.mk \
	handoff_odb_cut.mk handoff_scan_nand.mk handoff_scan_fork.mk handoff_scan_break.mk handoff_model_arc_moved.mk \
	handoff_baseline_pin_moved.mk handoff_liberty_period_unset.mk handoff_grades_uncertainty.mk \
	handoff_baseline_unexplained.mk)
CHECK_CASES = $(addprefix $(CHECK_ROOT)/tests/cases/,clock_report_no_tree.mk clock_report_tight.mk \
	clock_report_local_chain.mk clock_report_sram_local_gate.mk clock_report_sram_counted.mk vt_mix_slvt.mk \
	xcheck_no_reset.mk floorplan_stage_moved.mk power_split_unknown_instance.mk hold_buffers_over_limit.mk \
	grt_overflow.mk spare_report_in_column.mk spare_report_local_gate.mk setup_path_hold.mk \
	eco_capacity_filled.mk eco_splice_unrouted.mk eco_splice_m7.mk eco_gds_flow_lyt.mk eco_route_short.mk \
	constraints_part_edited.mk power_domains_unknown_instance.mk) $(HANDOFF_CASES)

define run_cases
mkdir -p $(CHECK_BUILD)/checks; \
for case in $(1); do \
	target=$$(sed -n 's/^CASE_TARGET *= *//p' $$case); \
	expect=$$(sed -n 's/^CASE_EXPECT *= *//p' $$case); \
	$(MAKE) --no-print-directory -f $(CHECK_ROOT)/tests/checks.mk CHECK_CASE=$$case $$target > $(CHECK_BUILD)/checks/case.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "$$expect" $(CHECK_BUILD)/checks/case.log; then \
		echo "PASS $$(basename $$case): $$(grep -m1 "$$expect" $(CHECK_BUILD)/checks/case.log)"; \
	else \
		echo "FAIL $$(basename $$case): $$target did not fail with '$$expect'"; status=1; \
	fi; \
done; exit $${status:-0}
endef

check-cases:
	@$(call run_cases,$(CHECK_CASES))

handoff-check-cases:
	@$(call run_cases,$(HANDOFF_CASES))
