# A NAND2 with both inputs on a chain net before a flop's scan input: it
# inverts like an inverter, but the scan chain trace must fail on it
CASE_TARGET = handoff-check-scan
CASE_EXPECT = FAIL scan chains: chain .* passes scan_case_nand
HANDOFF_SCAN_DEF = $(CHECK_BUILD)/checks/handoff/cases/scan_nand.def
HANDOFF_CASE_INPUTS = $(HANDOFF_SCAN_DEF)

$(CHECK_BUILD)/checks/handoff/cases/scan_nand.def: $(CHECK_BUILD)/handoff/mru.odb $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
	mkdir -p $(dir $@)
	MRU_ODB=$< MRU_EDIT=nand MRU_OUT=$@ $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/handoff_scan_edit.tcl
