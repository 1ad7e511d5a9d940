# The stand-in's scratch DEF with the first M5-M6 via of its changed nets
# turned into an M6-M7 via: the splice must refuse M7 and V6
CASE_TARGET = eco-splice
CASE_EXPECT = FAIL splice: .*: routed on M7 V6
ECO_STANDIN_DIR ?= $(CHECK_BUILD)/eco_standin
ECO_DIR = $(ECO_STANDIN_DIR)
ECO_SCRATCH_DEF = $(CHECK_BUILD)/checks/cases/eco_scratch_m7.def
ECO_FINAL_DEF = $(CHECK_BUILD)/checks/cases/eco_final_m7.def

$(ECO_SCRATCH_DEF): $(ECO_STANDIN_DIR)/scratch.def
	mkdir -p $(dir $@)
	awk '/^NETS / { nets = 1 } nets && !done && / VIA56( ;)?$$/ { sub(/ VIA56/, " VIA67"); done = 1 } { print }' $< > $@
