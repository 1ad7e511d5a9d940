# The functional slow model without its ing_valid pin: the LEF and Liberty
# check must find the pin in the LEF alone
CASE_TARGET = handoff-check-liberty
CASE_EXPECT = FAIL func slow ports
HANDOFF_MODES = func
HANDOFF_CORNERS = slow
HANDOFF_LIBERTY_func_slow = $(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_no_ing_valid.lib
HANDOFF_CASE_INPUTS = $(HANDOFF_LIBERTY_func_slow)

$(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_no_ing_valid.lib: $(CHECK_BUILD)/handoff/mru_func_slow.lib
	mkdir -p $(dir $@)
	awk -v pin=ing_valid -v what=pin -f $(CHECK_ROOT)/tests/cases/liberty_drop.awk $< > $@
