# A skew limit of 5 ps, which no tree of this size meets: clock-report must fail
CASE_TARGET = clock-report
CASE_EXPECT = FAIL core_clk skew
CLOCK_REPORT_LIMITS = MRU_SKEW_PS=5
