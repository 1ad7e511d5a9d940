# The functional slow model with the setup arc of ing_data[3] 50 ps later at
# every slew: the comparison with the flat figures must fail on it
CASE_TARGET = handoff-check-model
CASE_EXPECT = FAIL model func slow: largest difference +50
HANDOFF_MODES = func
HANDOFF_CORNERS = slow
HANDOFF_LIBERTY_func_slow = $(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_setup_moved.lib
HANDOFF_CASE_INPUTS = $(HANDOFF_LIBERTY_func_slow)

$(CHECK_BUILD)/checks/handoff/cases/mru_func_slow_setup_moved.lib: $(CHECK_BUILD)/handoff/mru_func_slow.lib
	mkdir -p $(dir $@)
	awk -v 'pin=ing_data[3]' -v type=setup_rising -v by=50 -f $(CHECK_ROOT)/tests/cases/liberty_shift.awk $< > $@
