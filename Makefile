# ontinyent-mru build
#
# make            every result from the committed files: bench, synthesis, layout, hand-off views
# make bench      the testbench on the RTL
# make place      synthesis, floorplan, scan swap, placement
# make signoff    a clean rebuild to GDS, then the sign-off command and the project's own checks
# make ci         what CI runs on every landing
# make model      the protocol models (outside CI)
# make proofs     the sequential miter proofs of tests/formal (outside CI)
# make eco        the changed nets of a metal-only ECO routed alone and spliced in

SHELL := /bin/bash
.DEFAULT_GOAL := all

ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 8

-include tools/mru.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/eco_route.mk
-include tests/checks.mk
-include flow/handoff.mk
-include tests/formal/formal.mk

.PHONY: all ci signoff handoff clean ci-signoff ci-eco ci-place ci-equivalence ci-early ci-floorplan

all: bench handoff

clean:
	rm -rf $(BUILD)/*

# CI: every step runs, and the last line counts them
CI_STEPS = ci-signoff ci-eco ci-place ci-equivalence ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/mru.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Release 1.5's design and bench checks on the patched copy of the sources
ci-eco: eco-src
	signoff run signoff/mru_eco.toml --only design,bench --out $(BUILD)/signoff-ci-eco

ci-place: place

ci-equivalence: equivalence

ci-early: $(BUILD)/flow/3_3_place_gp.def
	signoff run signoff/mru.toml --early $(BUILD)/flow/3_3_place_gp.def

ci-floorplan: check-floorplan

# Sign-off: a clean rebuild of release 1.4 to GDS, the sign-off command and
# the project's own checks on that layout, then release 1.5's change on it,
# its sign-off and the same checks; every step runs and the last line counts
# them. The sign-off command counts as passed only with SIGNOFF PASS, since
# it exits 0 for an OPEN verdict too.
SIGNOFF_CHECKS = clock-report hold-buffers setup-path-holds vt-mix scan-shift xcheck check-floorplan spare-report

define signoff_verdict
signoff run signoff/$(1).toml | tee $(BUILD)/signoff_$(1).log; \
if grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$(1).log; then passed=$$((passed + 1)); \
else failed=$$((failed + 1)); echo "== sign-off $(1): not SIGNOFF PASS"; fi
endef

signoff:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/eco
	$(MAKE) --no-print-directory final
	@passed=0; failed=0; \
	$(call signoff_verdict,mru); \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check CLOCK_REPORT_DB=$(BUILD)/flow/6_final.odb \
	       SCAN_DB=$(BUILD)/flow/6_final.odb; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "== release 1.5: the change on the spares"; \
	if $(MAKE) --no-print-directory eco-src eco-synth eco; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "== eco FAILED"; fi; \
	$(call signoff_verdict,mru_eco); \
	if $(MAKE) --no-print-directory eco-checks; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "== eco-checks FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
