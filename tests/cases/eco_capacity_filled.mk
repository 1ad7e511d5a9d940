# The build's final DEF with M6 filled over the east memory column by one
# supply shape: the capacity check must find no free track
CASE_TARGET = eco-capacity
CASE_EXPECT = FAIL capacity: M6 free 0 of [1-9][0-9]*
ECO_CASE_SOURCE ?= $(CHECK_BUILD)/flow/6_final.def
ECO_CAPACITY_DEF = $(CHECK_BUILD)/checks/cases/eco_m6_filled.def
ECO_CAPACITY_MIN = 1
ECO_DIR = $(CHECK_BUILD)/checks/cases/eco

$(ECO_CAPACITY_DEF): $(ECO_CASE_SOURCE) $(CHECK_ROOT)/tests/cases/eco_m6_fill.tcl
	mkdir -p $(dir $@)
	MRU_LEFS="$(ECO_LEFS)" MRU_DEF=$< MRU_OUT=$@ $(OPENROAD_EXE) -exit $(CHECK_ROOT)/tests/cases/eco_m6_fill.tcl \
		> $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; rm -f $@; false; }
