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
