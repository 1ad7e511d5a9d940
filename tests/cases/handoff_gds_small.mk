# A GDS smaller than the die and without the SRAMs: the GDS check must fail
CASE_TARGET = handoff-check-gds
CASE_EXPECT = FAIL gds outline
HANDOFF_GDS = $(CHECK_BUILD)/checks/handoff/cases/small.gds
HANDOFF_CASE_INPUTS = $(HANDOFF_GDS)

$(CHECK_BUILD)/checks/handoff/cases/small.gds: $(CHECK_ROOT)/tests/cases/handoff_small_gds.py
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) $< $@
