# One stage 2 flop of the pass-through out of its column: the floorplan check must fail
CASE_TARGET = check-floorplan-edited
CASE_EXPECT = FAIL pass-through
FLOORPLAN_EDIT = $(CHECK_ROOT)/tests/cases/floorplan_stage_moved.tcl
