# A flop's scan input moved onto the net of the flop two places before it
# in its chain: the scan chain trace must find the fork
CASE_TARGET = handoff-check-scan
CASE_EXPECT = FAIL scan chains: chain .* forks
HANDOFF_SCAN_DEF = $(CHECK_BUILD)/checks/handoff/cases/scan_fork.def
HANDOFF_CASE_INPUTS = $(HANDOFF_SCAN_DEF)

$(CHECK_BUILD)/checks/handoff/cases/scan_fork.def: $(CHECK_BUILD)/handoff/mru.odb $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
	mkdir -p $(dir $@)
	MRU_ODB=$< MRU_EDIT=fork MRU_OUT=$@ $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
