# Six buffers in front of the first SRAM's clock pin, which keeps its
# regional gate and no other. The flops keep their arrivals and stay within
# 350 ps, so only the SRAM clock pin can break the insertion limit:
# clock-report must fail on it.
CASE_TARGET = clock-report
CASE_EXPECT = FAIL core_clk insertion slow: .* at SRAM
CLOCK_CASE_SOURCE ?= $(CHECK_BUILD)/flow/4_cts.odb
SRAM_CASE_DIR = $(CHECK_BUILD)/checks/cases
CLOCK_REPORT_DB = $(SRAM_CASE_DIR)/sram_counted_$(notdir $(basename $(CLOCK_CASE_SOURCE))).odb

clock-report: $(CLOCK_REPORT_DB)

$(CLOCK_REPORT_DB): $(CLOCK_CASE_SOURCE) $(CHECK_ROOT)/tests/cases/clock_report_sram_move.tcl
	mkdir -p $(SRAM_CASE_DIR)
	MRU_DB=$< MRU_OUT=$@ MRU_SRAM_CLOCK=delayed $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/clock_report_sram_move.tcl \
		> $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; rm -f $@; false; }
