# Parasitics of one net that the netlist does not have, and of no other:
# the SPEF check must fail
CASE_TARGET = handoff-check-spef
CASE_EXPECT = FAIL spef slow
HANDOFF_CORNERS = slow
HANDOFF_SPEF_slow = $(CHECK_ROOT)/tests/cases/handoff_spef_unknown_net.spef
