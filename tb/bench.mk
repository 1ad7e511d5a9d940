# Testbench runs: make bench (Verilator) and make bench-sim (the simulator)

BENCH_BUILD := $(BUILD)/bench
# Every run goes at both grades' core_clk periods, as the design descriptions give them
bench_period = $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(ROOT)/$(1)'))['clocks'] if c['port'] == 'core_clk'))")
BENCH_PERIODS_NS := $(call bench_period,design.json) $(call bench_period,design_fast.json)
BENCH_RUNS := test=workload test=latency test=loss test=stale test=windows test=backpressure test=config \
	test=core_reset test=link_reset test=fullrate test=random,seeds=2 test=plane_disable

# The SRAM models stand outside files.f, because sign-off takes them from its macro models.
BENCH_FILES := $(wildcard $(ROOT)/tb/models/fakeram*.v) \
	$(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f $(ROOT)/tb/files.f))

.PHONY: bench bench-sim

# A run passes when it exits cleanly, prints BENCH PASS and no BENCH FAIL, and has no error after it.
define bench_verdict
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && \
   ! sed -n '/^BENCH PASS$$/,$$p' $$log | grep -q '^ERROR'; then verdict=pass; \
else verdict=FAIL; failed=$$((failed + 1)); fi
endef

define bench_report
printf '%-24s %-5s %6.2f s  %s\n' $$run $$verdict $$(awk "BEGIN { print $$end - $$start }") \
	"$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
grep -h '^case ' $$log | sed 's/^/    /'; \
if [ $$verdict = FAIL ]; then grep -h '^ERROR\|^BENCH' $$log | head -5 | sed 's/^/    /'; fi
endef

$(BENCH_BUILD)/verilator/Vmru_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module mru_tb \
		-Mdir $(BENCH_BUILD)/verilator $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/verilator.log; exit 1; }

bench: $(BENCH_BUILD)/verilator/Vmru_tb
	@cd $(ROOT); failed=0; \
	for period in $(BENCH_PERIODS_NS); do \
	  echo "core_clk period $$period ns"; \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_BUILD)/$$run.$$period.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BUILD)/verilator/Vmru_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$$period > $$log 2>&1; \
	    status=$$?; end=$$(date +%s.%N); \
	    $(bench_verdict); $(bench_report); \
	  done; \
	done; \
	echo "$$failed of $$(( $(words $(BENCH_RUNS)) * $(words $(BENCH_PERIODS_NS)) )) runs failed"; test $$failed -eq 0

$(BENCH_BUILD)/sim.f: $(ROOT)/rtl/files.f $(ROOT)/tb/files.f
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_FILES) > $@

bench-sim: $(BENCH_BUILD)/sim.f
	@cd $(ROOT); failed=0; \
	for period in $(BENCH_PERIODS_NS); do \
	  echo "core_clk period $$period ns"; \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_BUILD)/sim.$$run.$$period.log; \
	    start=$$(date +%s.%N); \
	    $(call simulate,$(BENCH_BUILD)/sim.f,mru_tb,+$$(echo $$run | sed 's/,/ +/g') +period_ns=$$period) \
	      > $$log 2>&1; \
	    status=$$?; end=$$(date +%s.%N); \
	    $(bench_verdict); $(bench_report); \
	  done; \
	done; \
	echo "$$failed of $$(( $(words $(BENCH_RUNS)) * $(words $(BENCH_PERIODS_NS)) )) runs failed"; test $$failed -eq 0
