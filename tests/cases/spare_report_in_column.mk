# A spare gate moved into pass-through stage 2's column: spare-report must fail
CASE_TARGET = spare-report
CASE_EXPECT = FAIL spares: spare_.* lies in pass-through stage 2
SPARE_CASE_SOURCE ?= $(CHECK_BUILD)/flow/6_final.odb
SPARE_CASE_DIR = $(CHECK_BUILD)/checks/cases
SPARE_REPORT_DB = $(SPARE_CASE_DIR)/spare_column.odb

spare-report: $(SPARE_REPORT_DB)

$(SPARE_REPORT_DB): $(SPARE_CASE_SOURCE) $(CHECK_ROOT)/tests/cases/spare_move.tcl
	mkdir -p $(SPARE_CASE_DIR)
	MRU_DB=$< MRU_OUT=$@ MRU_SPARE_FAULT=column $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/spare_move.tcl \
		> $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; rm -f $@; false; }
