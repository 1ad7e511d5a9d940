# A limit of 0 hold buffers: hold-buffers must fail on any routed layout.
# Release 1.2's layout fails at the specification's 11,000 with 22,011, but
# the case runs on the build's own layout, which release 1.3 brings under
# 11,000, so it takes a limit that any layout with a hold buffer exceeds.
CASE_TARGET = hold-buffers
CASE_EXPECT = FAIL hold buffers: [1-9][0-9]*, limit 0
HOLD_BUFFERS_LIMIT = 0
