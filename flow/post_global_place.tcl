# After global placement: link reset buffers, egress outputs, local clock gates, scan chains, then the
# stop checks
set flow_dir [file dirname [info script]]

# Port registers may move again in legalization and repair
foreach name $::mru_port_registers {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# So may the egress register, the ingress first beat and the pass-through
# reset gates, whose buffers are built anew here
foreach name [concat $::mru_bus_registers $::mru_reset_gates] {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
source $flow_dir/link_reset.tcl
source $flow_dir/egress_outputs.tcl

# The density cap over the channel's middle has done its work
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $flow_dir/spares.tcl
source $flow_dir/local_gates.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/place_checks.tcl

# scan_clk reaches only the two test muxes, and the flow buffers no clock
# port, so it gets its own input buffer beside its pin. This comes after
# global placement, whose first step removes every buffer.
set scan_clock_pin [[ord::get_db_block] findBTerm scan_clk]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [$scan_clock_pin getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_clk \
    -location [list [expr {[$pin_box xMax] / double($dbu) + 3.0}] [expr {[$pin_box yMin] / double($dbu)}]] \
    -buffer_name scan_clk_input -net_name scan_clk_buffered
