# The fast grade's period edited in its part, the generated files left as
# they were: the check must fail
CASE_TARGET = constraints-check
CASE_EXPECT = constraints: out of date: constraints/mru_fast_func.sdc
CONSTRAINTS_ROOT = $(CHECK_BUILD)/checks/constraints_copy
CONSTRAINTS_SETUP = constraints-copy

.PHONY: constraints-copy
constraints-copy:
	rm -rf $(CONSTRAINTS_ROOT)
	mkdir -p $(CONSTRAINTS_ROOT)
	cp -r $(CHECK_ROOT)/constraints $(CHECK_ROOT)/design.json $(CHECK_ROOT)/design_fast.json $(CONSTRAINTS_ROOT)/
	sed -i 's/^set core_clk_period 800$$/set core_clk_period 750/' $(CONSTRAINTS_ROOT)/constraints/parts/grade_fast.sdc
