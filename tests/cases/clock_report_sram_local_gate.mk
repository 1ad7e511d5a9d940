# The first SRAM by name clocked from a local gate under its own regional
# gate, so that its clock passes two gates: clock-report must fail
CASE_TARGET = clock-report
CASE_EXPECT = FAIL core_clk sram clock paths
CLOCK_CASE_SOURCE ?= $(CHECK_BUILD)/flow/4_cts.odb
SRAM_CASE_DIR = $(CHECK_BUILD)/checks/cases
CLOCK_REPORT_DB = $(SRAM_CASE_DIR)/sram_local_gate_$(notdir $(basename $(CLOCK_CASE_SOURCE))).odb

clock-report: $(CLOCK_REPORT_DB)

$(CLOCK_REPORT_DB): $(CLOCK_CASE_SOURCE) $(CHECK_ROOT)/tests/cases/clock_report_sram_move.tcl
	mkdir -p $(SRAM_CASE_DIR)
	MRU_DB=$< MRU_OUT=$@ MRU_SRAM_CLOCK=local $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/clock_report_sram_move.tcl \
		> $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; rm -f $@; false; }
