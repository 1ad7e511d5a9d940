# A power table with a buffer that the DEF does not place: power-domains must fail
CASE_TARGET = power-domains
CASE_EXPECT = FAIL power domains: 1 instances of the table are not in the DEF, such as u_unplaced
POWER_SPLIT_DEF = $(CHECK_ROOT)/tests/cases/power_split_small.def
POWER_DOMAINS_TABLE = $(CHECK_BUILD)/checks/power_split/unknown_instance.tsv
POWER_SPLIT_CASE_INPUTS = $(POWER_DOMAINS_TABLE)

$(POWER_DOMAINS_TABLE): $(CHECK_ROOT)/tests/cases/power_split_small.tsv
	mkdir -p $(dir $@)
	cp $< $@
	printf 'u_unplaced\tBUFx2_ASAP7_75t_R\t4e-07\t6e-07\t2e-10\t1.0002e-06\n' >> $@
