# The placed database, before any clock tree: clock-report must fail
CASE_TARGET = clock-report
CASE_EXPECT = FAIL core_clk tree
CLOCK_REPORT_DB = $(CHECK_BUILD)/flow/3_place.odb
