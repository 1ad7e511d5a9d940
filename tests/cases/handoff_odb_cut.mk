# The first 4 MB of the database only: the database check must fail
CASE_TARGET = handoff-check-odb
CASE_EXPECT = FAIL odb
HANDOFF_ODB = $(CHECK_BUILD)/checks/handoff/cases/cut.odb
HANDOFF_CASE_INPUTS = $(HANDOFF_ODB)

$(CHECK_BUILD)/checks/handoff/cases/cut.odb: $(CHECK_BUILD)/handoff/mru.odb
	mkdir -p $(dir $@)
	head -c 4000000 $< > $@
