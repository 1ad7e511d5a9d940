# The slow model handed over as the fast one, which is what a fast model
# written with the slow corner loaded looks like at its outputs: the
# comparison of the corners must fail
CASE_TARGET = handoff-check-liberty
CASE_EXPECT = FAIL func corners
HANDOFF_MODES = func
HANDOFF_LIBERTY_func_fast = $(CHECK_BUILD)/handoff/mru_func_slow.lib
