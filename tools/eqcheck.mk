# eqcheck of the placed and synthesized netlists against the RTL

ifndef EQCHECK_ROOT
EQCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

EQCHECK_SCRIPT = $(EQCHECK_ROOT)/tools/eqcheck.sh
EQCHECK_WORK = $(EQCHECK_ROOT)/build/eqcheck
EQCHECK_PLACED = $(EQCHECK_ROOT)/build/flow/results/asap7/mru/base/3_3_place_gp.odb
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_ENV = FLOW_HOME=$(FLOW_HOME) SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) \
	OPENROAD_EXE=$(OPENROAD_EXE) EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S)

.PHONY: eqcheck eqcheck-synth eqcheck-bad eqcheck-rtl-egress eqcheck-rtl-egress-bad

# The targets check what build/ holds and have no prerequisites, because a
# check must never start synthesis or placement in a build that others share.
# Run them after make place. A missing layout fails them, and so does a layout
# older than the RTL, which the script then names.

# Placed netlist after global placement, scan swapped and stitched
eqcheck:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/place --odb $(EQCHECK_PLACED)

# Synthesized netlist, before scan
eqcheck-synth:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/synth --netlist $(EQCHECK_ROOT)/build/synth/mru.v

# The placed netlist with one gate changed: this target must fail
eqcheck-bad:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/bad --odb $(EQCHECK_PLACED) \
		--edit $(EQCHECK_ROOT)/tests/cases/equivalence_bad_gate.tcl

# Synthesized netlist against the RTL of an earlier commit, for RTL changes
# that keep every register: the release, egress and configuration changes of
# release 2.0 against release 1.5's RTL. Run after make synth.
EQCHECK_BASE ?= 1ba1971
EQCHECK_BASE_RTL = $(EQCHECK_WORK)/rtl-egress-base

eqcheck-rtl-egress:
	rm -rf $(EQCHECK_BASE_RTL)
	mkdir -p $(EQCHECK_BASE_RTL)
	git -C $(EQCHECK_ROOT) archive $(EQCHECK_BASE) rtl | tar -x -C $(EQCHECK_BASE_RTL)
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/rtl-egress --netlist $(EQCHECK_ROOT)/build/synth/mru.v \
		--rtl $(EQCHECK_BASE_RTL)

# The same with the earlier RTL's counters made to count down: this target must fail
eqcheck-rtl-egress-bad:
	rm -rf $(EQCHECK_BASE_RTL)
	mkdir -p $(EQCHECK_BASE_RTL)
	git -C $(EQCHECK_ROOT) archive $(EQCHECK_BASE) rtl | tar -x -C $(EQCHECK_BASE_RTL)
	sed -i 's/counter\[i\] + COUNTER_BITS/counter[i] - COUNTER_BITS/' $(EQCHECK_BASE_RTL)/rtl/mru_config.sv
	grep -q 'counter\[i\] - COUNTER_BITS' $(EQCHECK_BASE_RTL)/rtl/mru_config.sv
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/rtl-egress-bad --netlist $(EQCHECK_ROOT)/build/synth/mru.v \
		--rtl $(EQCHECK_BASE_RTL)
endif

# Names the rest of the build uses
.PHONY: equivalence equivalence-synth equivalence-bad
equivalence: eqcheck
equivalence-synth: eqcheck-synth
equivalence-bad: eqcheck-bad
