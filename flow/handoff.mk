# Hand-off views of the final mru layout in build/handoff (included by the top Makefile)

ifndef MRU_FLOW
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

SHELL := /bin/bash
HANDOFF = $(MRU_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit $(MRU_ROOT)/scripts/handoff_views.tcl
HANDOFF_STA ?= openroad

# The layout to hand off: the flow's final database, or the files of another
# build, given as a folder (HANDOFF_LAYOUT) or one by one. A layout without a
# database or netlist gets them written here from its DEF.
HANDOFF_LAYOUT ?= $(MRU_FLOW)
HANDOFF_LAYOUT_DEF ?= $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_LAYOUT_GDS ?= $(HANDOFF_LAYOUT)/6_final.gds
ifeq ($(abspath $(HANDOFF_LAYOUT)),$(MRU_FLOW))
HANDOFF_LAYOUT_ODB ?= $(MRU_FLOW)/6_final.odb
HANDOFF_LAYOUT_NETLIST ?= $(MRU_RESULTS)/6_final.v
else
HANDOFF_LAYOUT_ODB ?= $(wildcard $(HANDOFF_LAYOUT)/6_final.odb)
HANDOFF_LAYOUT_NETLIST ?= $(firstword $(wildcard $(HANDOFF_LAYOUT)/6_final.v $(HANDOFF_LAYOUT)/results/asap7/mru/base/6_final.v))
endif
HANDOFF_SOURCE_ODB = $(or $(HANDOFF_LAYOUT_ODB),$(HANDOFF_WORK)/layout.odb)
HANDOFF_SOURCE_NETLIST = $(or $(HANDOFF_LAYOUT_NETLIST),$(HANDOFF_WORK)/layout.v)
HANDOFF_LAYOUT_MADE = $(if $(HANDOFF_LAYOUT_ODB),,$(HANDOFF_WORK)/layout.odb)
HANDOFF_DB = MRU_DB=$(HANDOFF_SOURCE_ODB) FLOW_HOME=$(FLOW_HOME)

# The sign-off runs of the two grades on this one layout, which the
# manifest names. The parasitics are the fast grade's run's, or the mission
# grade's where the first has none.
HANDOFF_SIGNOFF_FAST ?= $(MRU_ROOT)/build/signoff/mru_fast
HANDOFF_SIGNOFF ?= $(MRU_ROOT)/build/signoff/mru
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_fast = FF
HANDOFF_ALLOW_DIRTY ?=

# Constraint sets: each mode at the mission grade (mru_func.sdc, 0.941 ns)
# and at the fast grade (mru_fast_func.sdc, 0.800 ns), named as in
# constraints/
HANDOFF_SETS = func shift fast_func fast_shift

# A baseline hand-off (a folder of an earlier release's views) adds the list
# of their LEF and SDC differences
HANDOFF_BASELINE ?=

HANDOFF_FILES = $(addprefix $(HANDOFF)/, mru.gds mru.def mru.odb mru.v \
	$(foreach set,$(HANDOFF_SETS),mru_$(set).sdc mru_$(set)_resolved.sdc) \
	mru_slow.spef mru_fast.spef mru.lef $(foreach set,$(HANDOFF_SETS),mru_$(set)_slow.lib mru_$(set)_fast.lib) \
	passthrough_timing.txt clock_tree.txt scan_chains.txt model_vs_flat.txt \
	$(if $(HANDOFF_BASELINE),baseline_diff.txt))
HANDOFF_MANIFEST = python3 $(MRU_ROOT)/scripts/handoff_manifest.py --root $(MRU_ROOT) --handoff $(HANDOFF) \
	--layout-def $(HANDOFF_LAYOUT_DEF) --layout-odb $(HANDOFF_SOURCE_ODB) --layout-gds $(HANDOFF_LAYOUT_GDS) \
	--layout-netlist $(HANDOFF_SOURCE_NETLIST) --signoff mru_fast=$(HANDOFF_SIGNOFF_FAST) --signoff mru=$(HANDOFF_SIGNOFF) \
	--sets "$(HANDOFF_SETS)" $(if $(HANDOFF_BASELINE),--baseline $(HANDOFF_BASELINE)) $(if $(HANDOFF_ALLOW_DIRTY),--allow-dirty)

.PHONY: handoff handoff-ready handoff-diff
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

# Database and netlist of a layout that has a DEF only
$(HANDOFF_WORK)/layout.odb: $(HANDOFF_LAYOUT_DEF) $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	MRU_VIEW=odb MRU_DEF=$< MRU_OUT=$@ FLOW_HOME=$(FLOW_HOME) $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/layout_odb.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout_odb.log; rm -f $@; false; }

$(HANDOFF_WORK)/layout.v: $(HANDOFF_LAYOUT_DEF) $(HANDOFF_LAYOUT_MADE) $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	$(HANDOFF_DB) MRU_VIEW=netlist MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/layout_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout_netlist.log; rm -f $@; false; }

# Layout, netlist and constraints as built. Each view waits for the layout's
# DEF, which the flow writes last.
$(HANDOFF)/mru.gds: $(HANDOFF_LAYOUT_DEF) | $(HANDOFF)
	cp $(HANDOFF_LAYOUT_GDS) $@

# The layout tool's own database, whose schema is newer than OpenROAD's
$(HANDOFF)/mru.odb: $(HANDOFF_LAYOUT_DEF) $(HANDOFF_LAYOUT_MADE) | $(HANDOFF)
	cp $(HANDOFF_SOURCE_ODB) $@

$(HANDOFF)/mru.def: $(HANDOFF_LAYOUT_DEF) | $(HANDOFF)
	cp $< $@

$(HANDOFF)/mru.v: $(HANDOFF_LAYOUT_DEF) $(if $(HANDOFF_LAYOUT_NETLIST),,$(HANDOFF_WORK)/layout.v) | $(HANDOFF)
	cp $(HANDOFF_SOURCE_NETLIST) $@

$(HANDOFF)/mru_%.sdc: $(MRU_ROOT)/constraints/mru_%.sdc | $(HANDOFF)
	cp $< $@

# The same constraints with the port budgets' reference pins resolved at the
# slow corner, since the sources call a procedure of the sign-off command.
# The reference pins follow the clock tree alone, so both grades name the
# same registers.
define handoff_resolved_sdc
$(HANDOFF)/mru_$(1)_resolved.sdc: $(HANDOFF)/mru_slow.spef $(MRU_ROOT)/constraints/mru_$(1).sdc $(MRU_ROOT)/scripts/handoff_views.tcl \
		$(HANDOFF_LAYOUT_MADE)
	$(HANDOFF_DB) MRU_VIEW=sdc MRU_CORNER=slow MRU_SPEF=$$< MRU_SDC=$(MRU_ROOT)/constraints/mru_$(1).sdc MRU_OUT=$$@ \
	  $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$(1).log; rm -f $$@; false; }
	! grep -q 'at_mean_arrival\|/opt/signoff' $$@ || { rm -f $$@; false; }
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_resolved_sdc,$(set))))

# Parasitics per corner: a sign-off run's when they are newer than the
# final DEF, otherwise extracted here. Both grades' runs extract the same
# layout with the same rules, and the manifest compares their files. The
# choice is kept in a file that changes only with it, so that a new sign-off
# run or another HANDOFF_SIGNOFF renews the SPEF although the DEF is
# unchanged.
$(HANDOFF_WORK)/spef_%.choice: FORCE | $(HANDOFF_WORK)
	@choice=extract; \
	for run in $(HANDOFF_SIGNOFF_FAST) $(HANDOFF_SIGNOFF); do \
	  signoff_spef=$$run/parasitics/$(HANDOFF_SIGNOFF_CORNER_$*).spef; \
	  if [[ -s $$signoff_spef && $$signoff_spef -nt $(HANDOFF_LAYOUT_DEF) ]]; then \
	    choice="$$signoff_spef $$(stat -c %Y $$signoff_spef)"; break; \
	  fi; \
	done; \
	[[ -s $@ && "$$(cat $@)" == "$$choice" ]] || echo "$$choice" > $@

$(HANDOFF)/mru_%.spef: $(HANDOFF_LAYOUT_DEF) $(HANDOFF_LAYOUT_MADE) $(MRU_ROOT)/scripts/handoff_views.tcl $(HANDOFF_WORK)/spef_%.choice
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
$(HANDOFF)/mru.lef: $(HANDOFF_LAYOUT_DEF) $(HANDOFF_LAYOUT_MADE) $(MRU_ROOT)/scripts/handoff_views.tcl | $(HANDOFF_WORK)
	$(HANDOFF_DB) MRU_VIEW=lef MRU_OUT=$@ $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef.log; rm -f $@; false; }

# Liberty per constraint set and corner, one session each, from the set's SDC
# without its driving cell. The flow's own abstract target would read the flow's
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
$(foreach set,$(HANDOFF_SETS),$(foreach corner,slow fast,$(eval $(call handoff_liberty,$(set),$(corner)))))

# Reports for the neighbours and the top's clock tree. Both read the fast
# grade's functional SDC. The lnk_clk constraints are the same at both
# grades, and the clock figures do not depend on the core_clk period.
$(HANDOFF)/passthrough_timing.txt: $(HANDOFF)/mru_slow.spef $(HANDOFF)/mru_fast.spef \
		$(MRU_ROOT)/scripts/passthrough_timing.tcl $(MRU_ROOT)/constraints/mru_fast_func.sdc
	$(HANDOFF_DB) MRU_SPEF=$(HANDOFF)/mru_CORNER.spef $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) \
	  -exit $(MRU_ROOT)/scripts/passthrough_timing.tcl > $(HANDOFF_WORK)/passthrough_timing.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/passthrough_timing.log; false; }
	sed -n '/^Pass-through of/,$$p' $(HANDOFF_WORK)/passthrough_timing.log > $@

$(HANDOFF)/clock_tree.txt: $(HANDOFF)/mru_slow.spef $(HANDOFF)/mru_fast.spef \
		$(MRU_ROOT)/scripts/clock_report.tcl $(MRU_ROOT)/constraints/mru_fast_func.sdc
	cd $(MRU_ROOT) && $(HANDOFF_DB) MRU_SPEF=$(HANDOFF)/mru_CORNER.spef $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) \
	  -exit scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_tree.log 2>&1 \
	  || { grep -E '^FAIL' $(HANDOFF_WORK)/clock_tree.log || tail -5 $(HANDOFF_WORK)/clock_tree.log; false; }
	grep -E '^(PASS|FAIL)|^clock |^(core|lnk)_clk ' $(HANDOFF_WORK)/clock_tree.log > $@

# Scan chains traced in the database as handed over
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/mru.odb $(MRU_ROOT)/scripts/handoff_scan_chains.tcl | $(HANDOFF_WORK)
	MRU_DB=$< MRU_OUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit $(MRU_ROOT)/scripts/handoff_scan_chains.tcl \
	  > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_WORK)/scan_chains.log || tail -5 $(HANDOFF_WORK)/scan_chains.log; rm -f $@; false; }

# Models against flat timing: the port timing of each set and corner, flat
# in the layout tool, which wrote the models, and flat again in OpenROAD,
# which sign-off times with, then each model in a top of its own. The flat
# sessions read the views' SDC without its port delays, which they set
# themselves.
$(HANDOFF_WORK)/mru_%_flat.sdc: $(HANDOFF_WORK)/mru_%_views.sdc
	grep -v '^ *set_\(input\|output\)_delay' $< > $@
	! grep -q 'set_\(input\|output\)_delay' $@ || { rm -f $@; false; }

define handoff_port_timing
$(HANDOFF_WORK)/timing_$(1)_$(2)_flat.txt: $(HANDOFF)/mru.v $(HANDOFF)/mru_$(2).spef $(HANDOFF_WORK)/mru_$(1)_flat.sdc \
		$(MRU_ROOT)/scripts/handoff_port_timing.tcl
	FLOW_HOME=$(FLOW_HOME) MRU_MODE=$(1) MRU_CORNER=$(2) MRU_SIDE=flat MRU_NETLIST=$(HANDOFF)/mru.v MRU_SPEF=$(HANDOFF)/mru_$(2).spef \
	  MRU_SDC=$(HANDOFF_WORK)/mru_$(1)_flat.sdc MRU_OUT=$$@ $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) \
	  -exit $(MRU_ROOT)/scripts/handoff_port_timing.tcl > $$(@:.txt=.log) 2>&1 \
	  || { grep '^FAIL' $$(@:.txt=.log) || tail -5 $$(@:.txt=.log); false; }

$(HANDOFF_WORK)/timing_$(1)_$(2)_signoff.txt: $(HANDOFF)/mru.v $(HANDOFF)/mru_$(2).spef $(HANDOFF_WORK)/mru_$(1)_flat.sdc \
		$(MRU_ROOT)/scripts/handoff_port_timing.tcl
	FLOW_HOME=$(FLOW_HOME) MRU_MODE=$(1) MRU_CORNER=$(2) MRU_SIDE=flat MRU_NETLIST=$(HANDOFF)/mru.v MRU_SPEF=$(HANDOFF)/mru_$(2).spef \
	  MRU_SDC=$(HANDOFF_WORK)/mru_$(1)_flat.sdc MRU_OUT=$$@ $(HANDOFF_STA) -threads $(HANDOFF_THREADS) \
	  -exit $(MRU_ROOT)/scripts/handoff_port_timing.tcl > $$(@:.txt=.log) 2>&1 \
	  || { grep '^FAIL' $$(@:.txt=.log) || tail -5 $$(@:.txt=.log); false; }

$(HANDOFF_WORK)/timing_$(1)_$(2)_model.txt: $(HANDOFF)/mru.lef $(HANDOFF)/mru_$(1)_$(2).lib $(HANDOFF_WORK)/mru_$(1)_views.sdc \
		$(MRU_ROOT)/scripts/handoff_port_timing.tcl
	FLOW_HOME=$(FLOW_HOME) MRU_MODE=$(1) MRU_CORNER=$(2) MRU_SIDE=model MRU_LEF=$(HANDOFF)/mru.lef MRU_LIB=$(HANDOFF)/mru_$(1)_$(2).lib \
	  MRU_SDC=$(HANDOFF_WORK)/mru_$(1)_views.sdc MRU_OUT=$$@ $(HANDOFF_STA) -threads $(HANDOFF_THREADS) \
	  -exit $(MRU_ROOT)/scripts/handoff_port_timing.tcl > $$(@:.txt=.log) 2>&1 \
	  || { grep '^FAIL' $$(@:.txt=.log) || tail -5 $$(@:.txt=.log); false; }
endef
$(foreach set,$(HANDOFF_SETS),$(foreach corner,slow fast,$(eval $(call handoff_port_timing,$(set),$(corner)))))

HANDOFF_MODEL_VIEWS = $(foreach set,$(HANDOFF_SETS),$(foreach corner,slow fast,\
	$(set):$(corner):$(HANDOFF)/mru_$(set)_$(corner).lib:$(HANDOFF_WORK)/timing_$(set)_$(corner)))

$(HANDOFF)/model_vs_flat.txt: $(MRU_ROOT)/scripts/handoff_model_flat.py \
		$(foreach set,$(HANDOFF_SETS),$(foreach corner,slow fast,$(foreach side,model flat signoff,\
		$(HANDOFF_WORK)/timing_$(set)_$(corner)_$(side).txt)))
	python3 $< --out $(HANDOFF_WORK)/model_vs_flat.txt $(HANDOFF_MODEL_VIEWS) \
	  > $(HANDOFF_WORK)/model_vs_flat.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/model_vs_flat.log; \
	  [ $$status -eq 0 ] && cp $(HANDOFF_WORK)/model_vs_flat.txt $@

# LEF and SDC against a baseline hand-off, each difference with its kind.
# Differences are listed, not refused; handoff-check-explained fails on an
# unexplained one (make handoff-diff HANDOFF_BASELINE=FOLDER
# [HANDOFF_DIFF_VIEWS=FOLDER]).
HANDOFF_DIFF_VIEWS ?= $(HANDOFF)
HANDOFF_DIFF_OUT ?= $(HANDOFF)/baseline_diff.txt

$(HANDOFF)/baseline_diff.txt: $(MRU_ROOT)/scripts/handoff_diff.py $(addprefix $(HANDOFF)/,mru.lef \
		$(foreach set,$(HANDOFF_SETS),mru_$(set).sdc mru_$(set)_resolved.sdc)) FORCE
	python3 $< --baseline $(HANDOFF_BASELINE) --views $(HANDOFF) --out $@

handoff-diff:
	test -n "$(HANDOFF_BASELINE)" || { echo "make handoff-diff: HANDOFF_BASELINE names no folder"; false; }
	mkdir -p $(dir $(HANDOFF_DIFF_OUT))
	python3 $(MRU_ROOT)/scripts/handoff_diff.py --baseline $(HANDOFF_BASELINE) --views $(HANDOFF_DIFF_VIEWS) \
	  --out $(HANDOFF_DIFF_OUT)
