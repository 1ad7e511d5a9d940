# The database after the tree with one local gate clocked from another
# local gate's output: clock-report must fail
CASE_TARGET = clock-report
CASE_EXPECT = FAIL core_clk local gate chain
CLOCK_CHAIN_CASE := $(lastword $(MAKEFILE_LIST))
CLOCK_CHAIN_DIR = $(CHECK_BUILD)/checks/cases
CLOCK_REPORT_DB = $(CLOCK_CHAIN_DIR)/local_chain.odb

# The first two local gates by name. Clock nets after the tree are kept
# from edits, so both nets are released first.
define clock_chain_edit
read_db $::env(MRU_DB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clocks?u_gate_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] < 2} {
    error "local chain: needs two local gates, found [llength $names]"
}
lassign [lsort $names] source target

set net [[[$block findInst $source] findITerm GCLK] getNet]
set pin [[$block findInst $target] findITerm CLK]
$net setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $net
puts "local chain: $target clocked from $source"

write_db $::env(MRU_OUT)
endef

clock-report: $(CLOCK_REPORT_DB)

$(CLOCK_CHAIN_DIR):
	mkdir -p $@

$(CLOCK_CHAIN_DIR)/local_chain.tcl: $(CLOCK_CHAIN_CASE) | $(CLOCK_CHAIN_DIR)
	$(file > $@,$(value clock_chain_edit))

$(CLOCK_REPORT_DB): $(CHECK_BUILD)/flow/4_cts.odb $(CLOCK_CHAIN_DIR)/local_chain.tcl
	MRU_DB=$< MRU_OUT=$@ $(OPENROAD_EXE) -exit $(CLOCK_CHAIN_DIR)/local_chain.tcl > $(CLOCK_CHAIN_DIR)/local_chain.log 2>&1 \
		|| { tail -3 $(CLOCK_CHAIN_DIR)/local_chain.log; rm -f $@; false; }
