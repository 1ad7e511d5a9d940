# The fast grade's functional SDC without the line that sets core_clk_period:
# the LEF and Liberty check must find no period for core_clk
CASE_TARGET = handoff-check-liberty
CASE_EXPECT = FAIL fast_func slow clocks
HANDOFF_MODES = fast_func
HANDOFF_CORNERS = slow
HANDOFF_SDC_fast_func = $(CHECK_BUILD)/checks/handoff/cases/mru_fast_func_no_period.sdc
HANDOFF_CASE_INPUTS = $(HANDOFF_SDC_fast_func)

$(CHECK_BUILD)/checks/handoff/cases/mru_fast_func_no_period.sdc: $(CHECK_BUILD)/handoff/mru_fast_func.sdc
	mkdir -p $(dir $@)
	grep -v '^set core_clk_period' $< > $@
	! cmp -s $< $@
