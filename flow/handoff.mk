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

# The sign-off run that the manifest names, and whose parasitics are taken
HANDOFF_SIGNOFF ?= $(MRU_ROOT)/build/signoff/mru
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_fast = FF
HANDOFF_ALLOW_DIRTY ?=

HANDOFF_FILES = $(addprefix $(HANDOFF)/, mru.gds mru.def mru.odb mru.v mru_func.sdc mru_shift.sdc \
	mru_func_resolved.sdc mru_shift_resolved.sdc \
	mru_slow.spef mru_fast.spef mru.lef mru_func_slow.lib mru_func_fast.lib mru_shift_slow.lib mru_shift_fast.lib \
	passthrough_timing.txt clock_tree.txt)
HANDOFF_MANIFEST = python3 $(MRU_ROOT)/scripts/handoff_manifest.py --root $(MRU_ROOT) --handoff $(HANDOFF) \
	--database $(MRU_FLOW)/6_final.odb --signoff $(HANDOFF_SIGNOFF) $(if $(HANDOFF_ALLOW_DIRTY),--allow-dirty)

.PHONY: handoff handoff-ready
handoff: $(HANDOFF_FILES)
	$(HANDOFF_MANIFEST) write
	cat $(HANDOFF)/MANIFEST.txt

# Refusals before any view is written. The manifest goes first, so that a
# folder whose last run failed holds none.
handoff-ready:
	rm -f $(HANDOFF)/MANIFEST.txt
	$(HANDOFF_MANIFEST) check

$(HANDOFF) $(HANDOFF_WORK): handoff-ready
	mkdir -p $@

# Layout, netlist and constraints as built
$(HANDOFF)/mru.gds: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $(MRU_FLOW)/6_final.gds $@

# The layout tool's own database, whose schema is newer than OpenROAD's
$(HANDOFF)/mru.odb: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $(MRU_FLOW)/6_final.odb $@

$(HANDOFF)/mru.def: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $< $@

$(HANDOFF)/mru.v: $(MRU_FLOW)/6_final.def | $(HANDOFF)
	cp $(MRU_RESULTS)/6_final.v $@

$(HANDOFF)/mru_%.sdc: $(MRU_ROOT)/constraints/mru_%.sdc | $(HANDOFF)
	cp $< $@

# The same constraints with the port budgets' reference pins resolved at the
# slow corner, since the sources call a procedure of the sign-off command
define handoff_resolved_sdc
$(HANDOFF)/mru_$(1)_resolved.sdc: $(HANDOFF)/mru_slow.spef $(MRU_ROOT)/constraints/mru_$(1).sdc $(MRU_ROOT)/scripts/handoff_views.tcl
	$(HANDOFF_DB) MRU_VIEW=sdc MRU_CORNER=slow MRU_SPEF=$$< MRU_SDC=$(MRU_ROOT)/constraints/mru_$(1).sdc MRU_OUT=$$@ \
	  $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$(1).log; rm -f $$@; false; }
	! grep -q 'at_mean_arrival\|/opt/signoff' $$@ || { rm -f $$@; false; }
endef
$(foreach mode,func shift,$(eval $(call handoff_resolved_sdc,$(mode))))

# Parasitics per corner: the sign-off run's when they are newer than the
# final DEF, otherwise extracted here. The choice is kept in a file that
# changes only with it, so that a new sign-off run or another
# HANDOFF_SIGNOFF renews the SPEF although the DEF is unchanged.
$(HANDOFF_WORK)/spef_%.choice: FORCE | $(HANDOFF_WORK)
	@signoff_spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef; \
	if [[ -s $$signoff_spef && $$signoff_spef -nt $(MRU_FLOW)/6_final.def ]]; then \
	  choice="$$signoff_spef $$(stat -c %Y $$signoff_spef)"; \
	else \
	  choice=extract; \
	fi; \
	[[ -s $@ && "$$(cat $@)" == "$$choice" ]] || echo "$$choice" > $@

$(HANDOFF)/mru_%.spef: $(MRU_FLOW)/6_final.def $(MRU_ROOT)/scripts/handoff_views.tcl $(HANDOFF_WORK)/spef_%.choice
	read -r signoff_spef time < $(HANDOFF_WORK)/spef_$*.choice; \
	if [[ $$signoff_spef != extract ]]; then \
	  cp $$signoff_spef $@ && echo "mru_$*.spef: copied from the sign-off run, $$signoff_spef" > $(HANDOFF_WORK)/spef_$*.source; \
	else \
	  $(HANDOFF_DB) MRU_VIEW=spef MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/spef_$*.log; rm -f $@; false; }; \
	  echo "mru_$*.spef: extracted from the final database with the platform's rules" > $(HANDOFF_WORK)/spef_$*.source; \
	fi

.PRECIOUS: $(HANDOFF_WORK)/spef_%.choice
.PHONY: FORCE
FORCE:

# Abstract
$(HANDOFF)/mru.lef: $(MRU_FLOW)/6_final.def $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	$(HANDOFF_DB) MRU_VIEW=lef MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; rm -f $@; false; }

# Liberty per mode and corner, one session each, from the mode's SDC without
# its driving cell. The flow's own abstract target would read the flow's
# SDC, which holds both modes and the driving cell, so the views are written
# here.
$(HANDOFF_WORK)/mru_%_views.sdc: $(MRU_ROOT)/constraints/mru_%.sdc | $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@ || { rm -f $@; false; }

define handoff_liberty
$(HANDOFF)/mru_$(1)_$(2).lib: $(HANDOFF)/mru_$(2).spef $(HANDOFF_WORK)/mru_$(1)_views.sdc $(MRU_ROOT)/scripts/handoff_views.tcl
	$(HANDOFF_DB) MRU_VIEW=lib MRU_CORNER=$(2) MRU_SPEF=$$< MRU_SDC=$(HANDOFF_WORK)/mru_$(1)_views.sdc MRU_OUT=$$@ \
	  $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/lib_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$(1)_$(2).log; rm -f $$@; false; }
	grep -q 'pin("pt_out\[0\]")' $$@ || { rm -f $$@; false; }
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_liberty,$(mode),$(corner)))))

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
