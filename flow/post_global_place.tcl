# After global placement: scan chains, then the stop checks
set flow_dir [file dirname [info script]]

# Port registers may move again in legalization and repair
foreach name $::mru_port_registers {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

source $flow_dir/scan_stitch.tcl
source $flow_dir/place_checks.tcl
