# The hand-off against itself, with the core_clk pin of the LEF 8 nm further
# north: the baseline comparison must list the pin's shapes
CASE_TARGET = handoff-check-baseline
CASE_EXPECT = FAIL baseline: 2 differences (mru.lef 2)
HANDOFF_BASELINE = $(CHECK_BUILD)/handoff
HANDOFF_BASELINE_VIEWS = $(CHECK_BUILD)/checks/handoff/cases/pin_moved
HANDOFF_CASE_INPUTS = $(HANDOFF_BASELINE_VIEWS)/mru.lef

$(CHECK_BUILD)/checks/handoff/cases/pin_moved/mru.lef: $(CHECK_BUILD)/handoff/mru.lef
	mkdir -p $(dir $@)
	cp $(addprefix $(CHECK_BUILD)/handoff/,mru_func.sdc mru_shift.sdc mru_fast_func.sdc mru_fast_shift.sdc \
	  mru_func_resolved.sdc mru_shift_resolved.sdc mru_fast_func_resolved.sdc mru_fast_shift_resolved.sdc) $(dir $@)
	awk '/^  PIN core_clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.008; $$5 += 0.008; pin = 0 } { print }' $< > $@
	! cmp -s $< $@
