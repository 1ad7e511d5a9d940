# An SDC that names a port mru does not have: the SDC check must fail
CASE_TARGET = handoff-check-sdc
CASE_EXPECT = FAIL sdc func
HANDOFF_MODES = func
HANDOFF_SDC_func = $(CHECK_ROOT)/tests/cases/handoff_sdc_unknown_port.sdc
