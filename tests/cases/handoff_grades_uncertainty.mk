# The fast grade's functional SDC with core_clk's setup uncertainty at 20 ps
# in place of 30: the comparison of the grades must find two lines of no
# known kind, the old and the new
CASE_TARGET = handoff-check-grades
CASE_EXPECT = FAIL grades: .*unexplained 2
HANDOFF_GRADES_VIEWS = $(CHECK_BUILD)/checks/handoff/cases/grades_uncertainty
HANDOFF_CASE_INPUTS = $(HANDOFF_GRADES_VIEWS)/mru_fast_func.sdc

$(CHECK_BUILD)/checks/handoff/cases/grades_uncertainty/mru_fast_func.sdc: $(CHECK_BUILD)/handoff/mru_fast_func.sdc
	mkdir -p $(dir $@)
	cp $(addprefix $(CHECK_BUILD)/handoff/,mru_func.sdc mru_shift.sdc mru_fast_shift.sdc mru_func_resolved.sdc \
	  mru_shift_resolved.sdc mru_fast_func_resolved.sdc mru_fast_shift_resolved.sdc) $(dir $@)
	sed 's/^set_clock_uncertainty -setup 30 \[get_clocks core_clk\]/set_clock_uncertainty -setup 20 [get_clocks core_clk]/' $< > $@
	! cmp -s $< $@
