# The hand-off against itself, with one comment of the mission grade's
# functional SDC reworded and its transition limit at 200 ps in place of
# 150: the comment's old and new line are explained, the limit's are not
CASE_TARGET = handoff-check-explained
CASE_EXPECT = FAIL baseline: 4 differences (mru_func.sdc 4); by kind: comment 2, unexplained 2
HANDOFF_BASELINE = $(CHECK_BUILD)/handoff
HANDOFF_BASELINE_VIEWS = $(CHECK_BUILD)/checks/handoff/cases/unexplained
HANDOFF_CASE_INPUTS = $(HANDOFF_BASELINE_VIEWS)/mru_func.sdc

$(CHECK_BUILD)/checks/handoff/cases/unexplained/mru_func.sdc: $(CHECK_BUILD)/handoff/mru_func.sdc
	mkdir -p $(dir $@)
	cp $(addprefix $(CHECK_BUILD)/handoff/,mru.lef mru_shift.sdc mru_fast_func.sdc mru_fast_shift.sdc \
	  mru_func_resolved.sdc mru_shift_resolved.sdc mru_fast_func_resolved.sdc mru_fast_shift_resolved.sdc) $(dir $@)
	sed -e 's/^set_max_transition 150 /set_max_transition 200 /' -e '1s/.*/# mru func mode, reworded/' $< > $@
	! cmp -s $< $@
