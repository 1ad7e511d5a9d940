# The stand-in's final DEF streamed from another folder with the flow's own
# technology file, whose LEF paths count from the flow's results folder: the
# vias that the technology LEF defines are lost, and the via check must fail
CASE_TARGET = eco-vias
CASE_EXPECT = FAIL gds vias: [1-9][0-9]* vias of changed nets missing
ECO_STANDIN_DIR ?= $(CHECK_BUILD)/eco_standin
ECO_DIR = $(ECO_STANDIN_DIR)
ECO_CASE_LYT ?= $(CHECK_BUILD)/flow/objects/asap7/mru/base/klayout.lyt
ECO_VIAS_GDS = $(CHECK_BUILD)/checks/cases/eco_flow_lyt.gds

$(ECO_VIAS_GDS): $(ECO_STANDIN_DIR)/final/mru.def
	mkdir -p $(dir $@)
	cd $(dir $@) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mru -rd in_def=$< \
		-rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_CASE_LYT) \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; false; }
