# gatesyn script: mru at the slow corner
#   gatesyn tools/synth.tcl ROOT FILE_LIST SDC OUT_DIR THREADS

lassign $argv root file_list sdc out_dir threads
file mkdir $out_dir
set_thread_count $threads

# Slow-corner cells (SS, 0.63 V, 100 C) in LVT and RVT. SLVT, limited to 28%
# of the cells, is kept out until a timing repair needs it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAMs last: their libraries count in ns and pF, and the first library sets the units
foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
    read_liberty $lib_dir/$macro.lib
}

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. The Q-output, falling-edge and asynchronous flops have no such
# twin, the scan flops come only from that swap, and the fractional drives
# crowd the pins.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers stay as written, for the equivalence and sign-off checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, in the order of the file list
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists [file join $root $line]]} {
        lappend sources [file join $root $line]
    } else {
        lappend sources [file join [file dirname $file_list] $line]
    }
}
close $list_file
read_rtl -top mru -include [file dirname $file_list] {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# The regional clock gates are instantiated and stay as they are
set_dont_touch [get_cells -hierarchical *u_icg]

# Patch points of metal-only changes keep their names and get no buffers:
# each plane's transmit room net, and the configuration unit's register
# read terms
set_dont_touch [get_nets {tx_room[0] tx_room[1] tx_room[2] tx_room[3]}]
set_dont_touch [get_nets -hierarchical {u_config.register_known u_config.register_data[0] u_config.register_data[1] u_config.register_data[2] u_config.register_data[3]}]

# The egress load enable keeps its name for the layout's buffer tree, and the
# next values that it selects stay nets of their own, so that egr_ready meets
# each of its flops at the last select alone
set_dont_touch [get_nets -hierarchical {u_egress.out_free u_egress.port_load* u_egress.port_hold*
    u_egress.valid_load* u_egress.valid_hold* u_egress.pointer_load u_egress.pointer_hold
    u_egress.head_load u_egress.head_hold u_egress.response_load* u_egress.response_hold*
    u_egress.taken_load u_release.credit_load* u_release.credit_hold*}]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/mru.v
write_register_record $out_dir/registers.tsv
write_reference $out_dir/reference.v
