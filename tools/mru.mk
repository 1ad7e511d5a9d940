# Tools of the mru flow; nothing outside tools/ names them

# Synthesis, simulation, equivalence
SYNTHESIS ?= $(shell command -v gatesyn)
SIMULATOR ?= $(shell command -v poppy)
EQUIVALENCE ?= $(shell command -v eqcheck)

# Place and route, run by OpenROAD-flow-scripts
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Synthesis script
SYNTH_SCRIPT_TCL = $(MRU_ROOT)/tools/synth.tcl
SYNTH_THREADS ?= 8

# Simulator command lines: $(call simulate,FILE_LIST,TOP,OPTIONS) runs a
# bench in four states; simulate_netlist leaves out the cells' timing
simulate = $(SIMULATOR) sim -f $(1) --top $(2) $(3)
simulate_netlist = $(SIMULATOR) sim -nospecify -f $(1) --top $(2) $(3)

# Equivalence targets, for the project's own make and not the flow's
ifndef DESIGN_CONFIG
include $(dir $(lastword $(MAKEFILE_LIST)))eqcheck.mk
endif
