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

.PHONY: eqcheck eqcheck-synth eqcheck-bad eqcheck-rtl eqcheck-rtl-bad

# RTL whose register set a restructured RTL keeps: release 1.5's patched RTL
EQCHECK_GOLDEN_REV ?= 1ba1971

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

# Synthesized netlist of the current RTL against the reference of the RTL at
# EQCHECK_GOLDEN_REV, for a change that keeps every register
eqcheck-rtl:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/rtl --netlist $(EQCHECK_ROOT)/build/synth/mru.v \
		--golden-rev $(EQCHECK_GOLDEN_REV)

# The same with one next-state term of the golden RTL changed: this target must fail
eqcheck-rtl-bad:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/rtl-bad --netlist $(EQCHECK_ROOT)/build/synth/mru.v \
		--golden-rev $(EQCHECK_GOLDEN_REV) --golden-patch $(EQCHECK_ROOT)/tests/cases/equivalence_bad_rtl.patch

# The placed netlist with one gate changed: this target must fail
eqcheck-bad:
	$(EQCHECK_ENV) $(EQCHECK_SCRIPT) --work $(EQCHECK_WORK)/bad --odb $(EQCHECK_PLACED) \
		--edit $(EQCHECK_ROOT)/tests/cases/equivalence_bad_gate.tcl
endif

# Names the rest of the build uses
.PHONY: equivalence equivalence-synth equivalence-bad
equivalence: eqcheck
equivalence-synth: eqcheck-synth
equivalence-bad: eqcheck-bad
.PHONY: equivalence-rtl equivalence-rtl-bad
equivalence-rtl: eqcheck-rtl
equivalence-rtl-bad: eqcheck-rtl-bad
