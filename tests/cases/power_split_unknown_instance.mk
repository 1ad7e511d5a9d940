# A power table with a buffer that the DEF does not place: power-split must fail
CASE_TARGET = power-split
CASE_EXPECT = FAIL power split: u_unplaced
POWER_SPLIT_DEF = $(CHECK_ROOT)/tests/cases/power_split_small.def
POWER_SPLIT_TABLE = $(CHECK_BUILD)/checks/power_split/unknown_instance.tsv
POWER_SPLIT_CASE_INPUTS = $(POWER_SPLIT_TABLE)

$(POWER_SPLIT_TABLE): $(CHECK_ROOT)/tests/cases/power_split_small.tsv
	mkdir -p $(dir $@)
	cp $< $@
	printf 'u_unplaced\tBUFx2_ASAP7_75t_R\t4e-07\t6e-07\t2e-10\t1.0002e-06\n' >> $@
