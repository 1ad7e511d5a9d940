# Tests written for mutant survivors: make mutant-tests
#
# Each pair is a run added to a copy of the held testbench (tests/mutants/NAME.patch) and the
# survivor's change on a copy of rtl/ (tests/cases/mutant_NUMBER.patch). The run has to pass on
# the RTL and fail on the changed copy at both core_clk periods.

MUTANT_BUILD := $(BUILD)/mutant_tests
MUTANT_PAIRS ?= cut_ring:25 cut_slot:31
MUTANT_FILES_TB := $(shell sed 's|^tb/||' $(ROOT)/tb/files.f)
MUTANT_FILES_RTL := $(shell cat $(ROOT)/rtl/files.f)

.PHONY: mutant-tests mutant-build

# build NAME RTL_ROOT OBJ: the patched bench of NAME on the RTL under RTL_ROOT
define mutant_build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module mru_tb \
	-Mdir $(3) $(wildcard $(ROOT)/tb/models/fakeram*.v) $(addprefix $(2)/,$(MUTANT_FILES_RTL)) \
	$(addprefix $(MUTANT_BUILD)/$(1)/tb/,$(MUTANT_FILES_TB)) > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }
endef

mutant-tests:
	@set -e; failed=0; \
	for pair in $(MUTANT_PAIRS); do \
	  name=$${pair%%:*}; number=$${pair##*:}; dir=$(MUTANT_BUILD)/$$name; \
	  echo "== $$name against mutant $$number"; \
	  rm -rf $$dir; mkdir -p $$dir/rtl_$$number; \
	  cp -r $(ROOT)/tb $$dir/tb; \
	  patch -s -d $$dir -p1 < $(ROOT)/tests/mutants/$$name.patch; \
	  cp -r $(ROOT)/rtl $$dir/rtl_$$number/rtl; \
	  patch -s -d $$dir/rtl_$$number -p1 < $(ROOT)/tests/cases/mutant_$$number.patch; \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile mutant-build MUTANT_NAME=$$name \
	    MUTANT_RTL=$(ROOT) MUTANT_OBJ=$$dir/clean; \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile mutant-build MUTANT_NAME=$$name \
	    MUTANT_RTL=$$dir/rtl_$$number MUTANT_OBJ=$$dir/mutant; \
	  for period in $(BENCH_PERIODS_NS); do \
	    for side in clean mutant; do \
	      log=$$dir/$$side.$$period.log; status=0; \
	      $$dir/$$side/Vmru_tb +test=$$name +period_ns=$$period > $$log 2>&1 || status=$$?; \
	      if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && \
	         ! sed -n '/^BENCH PASS$$/,$$p' $$log | grep -q '^ERROR'; then verdict=pass; \
	      elif grep -q '^BENCH FAIL' $$log; then verdict=fail; \
	      else verdict=broken; fi; \
	      want=pass; [ $$side = mutant ] && want=fail; \
	      if [ $$verdict = $$want ]; then result=ok; else result=WRONG; failed=$$((failed + 1)); fi; \
	      printf '%-10s %-8s %s ns  %-6s %s\n' $$name $$side $$period $$verdict $$result; \
	      grep -h '^ERROR\|^BENCH' $$log | head -2 | sed 's/^/    /'; \
	    done; \
	  done; \
	done; \
	echo "mutant tests: $$failed wrong"; test $$failed -eq 0

mutant-build:
	@$(call mutant_build,$(MUTANT_NAME),$(MUTANT_RTL),$(MUTANT_OBJ))
