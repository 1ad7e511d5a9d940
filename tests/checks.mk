# Checks of the targets that sign-off does not measure (included by the top Makefile)
#
#   make clock-report   clock tree figures of the database after the tree
#   make vt-mix         SLVT share of the cells in a DEF
#   make scan-shift     every scan chain of the placed netlist shifted through
#   make xcheck         no control output unknown after reset
#   make check-floorplan-edited  the floorplan check on a placed DEF changed by a script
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

.PHONY: clock-report vt-mix scan-shift xcheck check-floorplan-edited check-cases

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

# Threshold voltage mix of the cells
VT_MIX_DEF ?= $(CHECK_BUILD)/flow/6_final.def

vt-mix:
	python3 $(CHECK_ROOT)/scripts/vt_mix.py $(VT_MIX_DEF)

# Scan shift on the placed netlist, with the chain list that stitching wrote.
# The kit's cell models are RVT only; LVT and SLVT copies are made from them
# by name, since the flavours differ in timing alone.
SCAN_DB ?= $(CHECK_BUILD)/flow/3_place.odb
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

# Bad inputs: each case names its check (CASE_TARGET), which must fail on it
# with the line that the case expects (CASE_EXPECT)
CHECK_CASES = $(addprefix $(CHECK_ROOT)/tests/cases/,clock_report_no_tree.mk clock_report_tight.mk \
	vt_mix_slvt.mk xcheck_no_reset.mk floorplan_stage_moved.mk)

check-cases:
	@mkdir -p $(CHECK_BUILD)/checks
	@for case in $(CHECK_CASES); do \
		target=$$(sed -n 's/^CASE_TARGET *= *//p' $$case); \
		expect=$$(sed -n 's/^CASE_EXPECT *= *//p' $$case); \
		$(MAKE) --no-print-directory -f $(CHECK_ROOT)/tests/checks.mk CHECK_CASE=$$case $$target > $(CHECK_BUILD)/checks/case.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q "$$expect" $(CHECK_BUILD)/checks/case.log; then \
			echo "PASS $$(basename $$case): $$(grep -m1 "$$expect" $(CHECK_BUILD)/checks/case.log)"; \
		else \
			echo "FAIL $$(basename $$case): $$target did not fail with '$$expect'"; status=1; \
		fi; \
	done; exit $${status:-0}
