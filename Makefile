# ontinyent-mru build
#
# make            every result from the committed files: bench, synthesis, layout, hand-off views
# make bench      the testbench on the RTL
# make place      synthesis, floorplan, scan swap, placement
# make signoff    a clean rebuild to GDS, then the sign-off command and the project's own checks
# make ci         what CI runs on every landing
# make model      the protocol models (outside CI)

SHELL := /bin/bash
.DEFAULT_GOAL := all

ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

-include tools/mru.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk

.PHONY: all ci signoff handoff clean

all: bench handoff

clean:
	rm -rf $(BUILD)/*
