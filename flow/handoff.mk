# Hand-off views of the final mru layout in build/handoff (included by the top Makefile)

ifndef MRU_FLOW
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

SHELL := /bin/bash
HANDOFF = $(MRU_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit $(MRU_ROOT)/scripts/handoff_views.tcl
HANDOFF_DB = MRU_DB=$(MRU_FLOW)/6_final.odb FLOW_HOME=$(FLOW_HOME)

# A sign-off run whose parasitics are taken when they are newer than the
# final DEF. Otherwise the SPEF is extracted here.
HANDOFF_SIGNOFF ?= $(MRU_ROOT)/build/signoff/mru
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_fast = FF

HANDOFF_FILES = $(addprefix $(HANDOFF)/, mru.gds mru.def mru.v mru_func.sdc mru_shift.sdc \
	mru_slow.spef mru_fast.spef mru.lef mru_slow.lib mru_fast.lib passthrough_timing.txt clock_tree.txt)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	cd $(HANDOFF) && { \
	  echo "mru hand-off from commit $$(git -C $(MRU_ROOT) describe --always --dirty), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "written by make handoff (flow/handoff.mk) from build/flow/6_final.odb"; \
	  echo; cat $(HANDOFF_WORK)/spef_*.source; echo; \
	  ls -l $(notdir $(HANDOFF_FILES)); \
	} > MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

$(HANDOFF) $(HANDOFF_WORK):
	mkdir -p $@

# Layout, netlist and constraints as built
$(HANDOFF)/mru.gds: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $(MRU_FLOW)/6_final.gds $@

$(HANDOFF)/mru.def: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $< $@

$(HANDOFF)/mru.v: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $(MRU_RESULTS)/6_final.v $@

$(HANDOFF)/mru_%.sdc: $(MRU_ROOT)/constraints/mru_%.sdc | $(HANDOFF)
	cp $< $@

# Parasitics per corner
$(HANDOFF)/mru_%.spef: $(MRU_FLOW)/6_final.def $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	signoff_spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef; \
	if [[ -s $$signoff_spef && $$signoff_spef -nt $< ]]; then \
	  cp $$signoff_spef $@ && echo "mru_$*.spef: copied from the sign-off run, $$signoff_spef" > $(HANDOFF_WORK)/spef_$*.source; \
	else \
	  $(HANDOFF_DB) MRU_VIEW=spef MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/spef_$*.log; rm -f $@; false; }; \
	  echo "mru_$*.spef: extracted from the final database with the platform's rules" > $(HANDOFF_WORK)/spef_$*.source; \
	fi

# Abstract
$(HANDOFF)/mru.lef: $(MRU_FLOW)/6_final.def $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	$(HANDOFF_DB) MRU_VIEW=lef MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; rm -f $@; false; }

# Liberty per corner, one session each, from the functional SDC without its
# driving cell. The flow's own abstract target would read the flow's SDC,
# which holds both modes and the driving cell, so the views are written here.
$(HANDOFF_WORK)/mru_func_views.sdc: $(MRU_ROOT)/constraints/mru_func.sdc | $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@ || { rm -f $@; false; }

$(HANDOFF)/mru_%.lib: $(HANDOFF)/mru_%.spef $(HANDOFF_WORK)/mru_func_views.sdc $(MRU_ROOT)/scripts/handoff_views.tcl
	$(HANDOFF_DB) MRU_VIEW=lib MRU_CORNER=$* MRU_SPEF=$< MRU_SDC=$(HANDOFF_WORK)/mru_func_views.sdc MRU_OUT=$@ \
	  $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$*.log; rm -f $@; false; }
	grep -q 'pin("pt_out\[0\]")' $@ || { rm -f $@; false; }

# Reports for the neighbours and the top's clock tree
$(HANDOFF)/passthrough_timing.txt: $(HANDOFF)/mru_slow.spef $(HANDOFF)/mru_fast.spef \
		$(MRU_ROOT)/scripts/passthrough_timing.tcl $(MRU_ROOT)/constraints/mru_func.sdc
	$(HANDOFF_DB) MRU_SPEF=$(HANDOFF)/mru_CORNER.spef $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) \
	  -exit $(MRU_ROOT)/scripts/passthrough_timing.tcl > $(HANDOFF_WORK)/passthrough_timing.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/passthrough_timing.log; false; }
	sed -n '/^Pass-through of/,$$p' $(HANDOFF_WORK)/passthrough_timing.log > $@

$(HANDOFF)/clock_tree.txt: $(HANDOFF)/mru_slow.spef $(HANDOFF)/mru_fast.spef \
		$(MRU_ROOT)/scripts/clock_report.tcl $(MRU_ROOT)/constraints/mru_func.sdc
	cd $(MRU_ROOT) && $(HANDOFF_DB) MRU_SPEF=$(HANDOFF)/mru_CORNER.spef $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) \
	  -exit scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_tree.log 2>&1 \
	  || { grep -E '^FAIL' $(HANDOFF_WORK)/clock_tree.log || tail -5 $(HANDOFF_WORK)/clock_tree.log; false; }
	grep -E '^(PASS|FAIL)|^clock |^(core|lnk)_clk ' $(HANDOFF_WORK)/clock_tree.log > $@
