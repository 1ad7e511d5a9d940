# ontinyent-mru build
#
# make            every result from the committed files: bench, synthesis, layout, hand-off views
# make bench      the testbench on the RTL
# make place      synthesis, floorplan, scan swap, placement
# make signoff    a clean rebuild to GDS, then the sign-off command and the project's own checks
# make ci         what CI runs on every landing
# make model      the protocol models (outside CI)
# make proofs     the sequential miter proofs of tests/formal (outside CI)
# make eco        the changed nets of a later metal-only change, routed alone and spliced in
# make constraints the mode constraints of both grades from constraints/parts

SHELL := /bin/bash
.DEFAULT_GOAL := all

ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

-include tools/mru.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include eco/eco_route.mk
-include tests/checks.mk
-include flow/handoff.mk
-include tests/formal/formal.mk
-include tests/mutants/mutants.mk

.PHONY: all ci signoff handoff clean constraints check-constraints ci-signoff ci-constraints ci-place ci-equivalence \
	ci-early ci-floorplan

all: bench handoff

clean:
	rm -rf $(BUILD)/*

# Generated constraints and the fast grade's design description
constraints:
	python3 scripts/constraints.py

check-constraints: constraints-check

# CI: every step runs, and the last line counts them
CI_STEPS = ci-constraints ci-signoff ci-place ci-equivalence ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-constraints: check-constraints

# The fast grade: its bench and mutants run at 0.800 ns
ci-signoff:
	signoff run signoff/mru_fast.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-place: place

ci-equivalence: equivalence

ci-early: $(BUILD)/flow/3_3_place_gp.def
	signoff run signoff/mru_fast.toml --early $(BUILD)/flow/3_3_place_gp.def

ci-floorplan: check-floorplan

# Sign-off: a clean rebuild of release 2.1 to GDS, the sign-off command at
# the fast grade and at the mission grade on that one layout, and the
# project's own checks on it; every step runs and the last line counts them.
# The sign-off command counts as passed only with SIGNOFF PASS, since it
# exits 0 for an OPEN verdict too.
SIGNOFF_CHECKS = clock-report hold-buffers setup-path-holds vt-mix scan-shift xcheck check-floorplan spare-report

define signoff_verdict
signoff run signoff/$(1).toml | tee $(BUILD)/signoff_$(1).log; \
if grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$(1).log; then passed=$$((passed + 1)); \
else failed=$$((failed + 1)); echo "== sign-off $(1): not SIGNOFF PASS"; fi
endef

signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow
	$(MAKE) --no-print-directory final
	@passed=0; failed=0; \
	$(call signoff_verdict,mru_fast); \
	$(call signoff_verdict,mru); \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check CLOCK_REPORT_DB=$(BUILD)/flow/6_final.odb \
	       SCAN_DB=$(BUILD)/flow/6_final.odb; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
