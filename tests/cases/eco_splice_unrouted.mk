# The stand-in's scratch DEF with its first changed net left unrouted: the
# splice must refuse it
CASE_TARGET = eco-splice
CASE_EXPECT = FAIL splice: .*: unrouted in the scratch DEF
ECO_STANDIN_DIR ?= $(CHECK_BUILD)/eco_standin
ECO_DIR = $(ECO_STANDIN_DIR)
ECO_SCRATCH_DEF = $(CHECK_BUILD)/checks/cases/eco_scratch_unrouted.def
ECO_FINAL_DEF = $(CHECK_BUILD)/checks/cases/eco_final_unrouted.def

$(ECO_SCRATCH_DEF): $(ECO_STANDIN_DIR)/scratch.def
	mkdir -p $(dir $@)
	grep -v '^#' $(ECO_NETS) | head -1 > $(basename $@).nets
	python3 $(CHECK_ROOT)/eco/strip_nets.py $< $(basename $@).nets $@
