# The stand-in's patched DEF with a copy of one held net's first M4 segment
# added to the next routed net, a short that a patch could leave: the
# scratch route must stop on the held layout's markers
CASE_TARGET = eco-route
CASE_EXPECT = FAIL eco route: [1-9][0-9]* marker types on the held layout
ECO_STANDIN_DIR ?= $(CHECK_BUILD)/eco_standin
ECO_NETS = $(ECO_STANDIN_DIR)/nets.txt
ECO_DIR = $(CHECK_BUILD)/checks/cases/eco_short
ECO_PATCHED_DEF = $(ECO_DIR)/patched.def

$(ECO_PATCHED_DEF): $(ECO_STANDIN_DIR)/patched.def
	mkdir -p $(dir $@)
	awk '/^NETS / { nets = 1 } \
		nets && segment == "" && /^ +NEW M4 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { segment = $$0; source = name } \
		/^ +- / { name = $$2 } \
		{ print } \
		segment != "" && !done && name != source && /\+ ROUTED/ { print segment; done = 1 }' $< > $@
