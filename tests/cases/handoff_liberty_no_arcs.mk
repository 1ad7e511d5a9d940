# The functional slow model with pt_out[5] but none of its arcs: the LEF and
# Liberty check must find an output without clock-to-output
CASE_TARGET = handoff-check-liberty
CASE_EXPECT = FAIL func slow arcs
HANDOFF_MODES = func
HANDOFF_CORNERS = slow
HANDOFF_LIBERTY_func_slow = $(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_no_arcs.lib
HANDOFF_CASE_INPUTS = $(HANDOFF_LIBERTY_func_slow)

$(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_no_arcs.lib: $(CHECK_BUILD)/handoff/mru_func_slow.lib
	mkdir -p $(dir $@)
	awk -v 'pin=pt_out[5]' -v what=arcs -f $(CHECK_ROOT)/tests/cases/liberty_drop.awk $< > $@
