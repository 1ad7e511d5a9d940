# One flop's scan input left open: the scan chain trace must find the break
CASE_TARGET = handoff-check-scan
CASE_EXPECT = FAIL scan chains: chain .* breaks
HANDOFF_SCAN_DEF = $(CHECK_BUILD)/checks/handoff/cases/scan_break.def
HANDOFF_CASE_INPUTS = $(HANDOFF_SCAN_DEF)

$(CHECK_BUILD)/checks/handoff/cases/scan_break.def: $(CHECK_BUILD)/handoff/mru.odb $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
	mkdir -p $(dir $@)
	MRU_ODB=$< MRU_EDIT=break MRU_OUT=$@ $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
