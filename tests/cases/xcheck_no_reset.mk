# Both resets left high from the start: xcheck must fail
CASE_TARGET = xcheck
CASE_EXPECT = FAIL ing_ready
XCHECK_ARGS = +reset_cycles=0
