# A slow-corner report whose worst path, in the second of its two groups,
# passes a hold buffer, as release 1.3's did
CASE_TARGET = setup-path-holds
CASE_EXPECT = FAIL worst setup path at SS: +0.0456 ns .* passes hold buffers hold34308
SETUP_PATH_REPORTS = $(CHECK_ROOT)/tests/cases/setup_path_hold.rpt
