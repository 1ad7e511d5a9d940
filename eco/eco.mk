# Release 1.5: the plane disable register, patched into a copy of the
# sources and made as a metal-only change on release 1.4's routed layout
#
#   make eco-src       the patched copy of rtl/, tb/ and design.json
#   make eco-synth     synthesis of the patched copy
#   make eco-bench     the testbench on the patched copy
#   make eco           the change on the spares, routed alone and spliced (eco/eco_route.mk)
#   make eco-checks    the project's own checks on the change's layout
#   make handoff-eco   the hand-off views of release 1.5

ECO_BUILD = $(MRU_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = $(MRU_ROOT)/eco/plane_disable.patch
ECO_SOURCES = $(MRU_ROOT)/design.json $(wildcard $(MRU_ROOT)/rtl/* $(MRU_ROOT)/tb/*.sv $(MRU_ROOT)/tb/*.f \
	$(MRU_ROOT)/tb/*.mk $(MRU_ROOT)/tb/*.rst $(MRU_ROOT)/tb/models/*)
ECO_LAYOUT = $(ECO_BUILD)/final

.PHONY: eco-src eco-synth eco-bench eco-patch eco-odb eco-checks eco-xcheck eco-floorplan

$(MRU_STAMPS)/eco_src.md5: stamps-forced
	$(call stamp_inputs,$@,$(ECO_SOURCES) $(ECO_PATCH) $(MRU_ROOT)/eco/design_json.py)

eco-src: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(MRU_STAMPS)/eco_src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(MRU_ROOT)/rtl $(MRU_ROOT)/tb $(MRU_ROOT)/design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(MRU_ROOT)/eco/design_json.py $(ECO_SRC)/design.json build/eco/src $@

# Synthesis of the patched RTL, as for release 1.4
eco-synth: $(ECO_BUILD)/synth/mru.v

$(ECO_BUILD)/synth/mru.v: $(ECO_BUILD)/design.json $(MRU_SDC) $(SYNTH_SCRIPT_TCL)
	mkdir -p $(ECO_BUILD)/synth
	FLOW_HOME=$(FLOW_HOME) $(SYNTHESIS) $(SYNTH_SCRIPT_TCL) $(ECO_SRC) $(ECO_SRC)/rtl/files.f \
		$(MRU_ROOT)/constraints/mru_func.sdc $(ECO_BUILD)/synth $(SYNTH_THREADS) > $(ECO_BUILD)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/synth/synth.log; false)

eco-bench: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(ECO_SRC)/tb/bench.mk ROOT=$(ECO_SRC) BUILD=$(ECO_BUILD) bench

# Netlist change on the spares: connections only, and the changed nets lose
# their wiring. The route, splice and checks follow in eco/eco_route.mk.
eco-patch: $(ECO_BUILD)/patched.def
eco: $(ECO_BUILD)/patched.def

$(ECO_BUILD)/patched.def: $(MRU_FLOW)/6_final.def $(MRU_ROOT)/eco/plane_disable.tcl
	mkdir -p $(ECO_BUILD)
	MRU_DB=$(MRU_FLOW)/6_final.odb MRU_DEF_OUT=$@.new MRU_NETS_OUT=$(ECO_BUILD)/nets.txt \
		MRU_USED_OUT=$(ECO_BUILD)/spares_used.txt $(OPENROAD_EXE) -exit $(MRU_ROOT)/eco/plane_disable.tcl \
		> $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; rm -f $@.new; false; }
	sed -n '/^Plane disable register/,$$p' $(ECO_BUILD)/patch.log
	mv $@.new $@

# Database of the change, read from its DEF, for the checks that read one
eco-odb: $(ECO_LAYOUT)/mru.odb

$(ECO_LAYOUT)/mru.odb: $(ECO_LAYOUT)/mru.def $(MRU_ROOT)/scripts/handoff_views.tcl
	MRU_VIEW=odb MRU_DEF=$< MRU_OUT=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit $(MRU_ROOT)/scripts/handoff_views.tcl \
		> $(ECO_LAYOUT)/odb.log 2>&1 || { tail -20 $(ECO_LAYOUT)/odb.log; rm -f $@; false; }

# Four-state reset check of the patched RTL
eco-xcheck: $(ECO_BUILD)/design.json
	mkdir -p $(ECO_BUILD)/xcheck
	printf '%s\n' $(wildcard $(MRU_ROOT)/tb/models/*.v) $(addprefix $(ECO_SRC)/,$(shell cat $(MRU_ROOT)/rtl/files.f)) \
		$(MRU_ROOT)/tests/xcheck/xcheck_tb.sv > $(ECO_BUILD)/xcheck/files.f
	cd $(ECO_BUILD)/xcheck && $(call simulate,files.f,xcheck_tb,) > sim.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|passed' sim.log || tail -3 sim.log; exit $$status

# Floorplan check of the change's layout against the patched netlist
eco-floorplan: $(ECO_LAYOUT)/mru.def $(ECO_BUILD)/synth/mru.v
	MRU_DEF=$(ECO_LAYOUT)/mru.def MRU_CONFIG=$(MRU_ROOT)/flow/config.mk MRU_NETLIST=$(ECO_BUILD)/synth/mru.v \
		FLOW_HOME=$(FLOW_HOME) openroad -exit $(MRU_ROOT)/scripts/check_floorplan.tcl

# The project's own checks on the change's layout; every check runs and the
# last line counts them
ECO_CHECKS = clock-report hold-buffers setup-path-holds vt-mix scan-shift eco-xcheck eco-floorplan spare-report
ECO_CHECK_SETTINGS = CLOCK_REPORT_DB=$(ECO_LAYOUT)/mru.odb SCAN_DB=$(ECO_LAYOUT)/mru.odb \
	HOLD_BUFFERS_DB=$(ECO_LAYOUT)/mru.odb SPARE_REPORT_DB=$(ECO_LAYOUT)/mru.odb VT_MIX_DEF=$(ECO_LAYOUT)/mru.def \
	SETUP_PATH_TIMING=$(MRU_ROOT)/build/signoff/mru_eco/timing CHECK_BUILD=$(ECO_BUILD) \
	SCAN_CHAINS=$(MRU_RESULTS)/scan_chains.txt

eco-checks: $(ECO_LAYOUT)/mru.odb
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check (release 1.5)"; \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of release 1.5, from the change's database and its sign-off
# run (make handoff writes release 1.4's)
ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_LAYOUT_DEF=$(ECO_LAYOUT)/mru.def \
	HANDOFF_LAYOUT_GDS=$(ECO_LAYOUT)/mru.gds HANDOFF_LAYOUT_ODB=$(ECO_LAYOUT)/mru.odb \
	HANDOFF_SIGNOFF=$(MRU_ROOT)/build/signoff/mru_eco

.PHONY: handoff-eco
handoff-eco: $(ECO_LAYOUT)/mru.odb
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
