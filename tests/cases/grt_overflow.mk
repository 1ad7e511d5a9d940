# Global route that cannot end without overflow: the flow must stop before
# detailed routing with its own error (grt_overflow.tcl)
CASE_TARGET = flow-grt-edited
CASE_EXPECT = global route: [1-9][0-9]* gcell edges over capacity before detailed routing
GRT_EDIT = $(CHECK_ROOT)/tests/cases/grt_overflow.tcl
