# Patch points of metal-only changes: each plane's transmit room net and the
# configuration unit's register read terms keep their names and get no
# buffers. They are marked before global placement, whose repair would
# otherwise buffer or fold them.
set patch_block [ord::get_db_block]
foreach name {tx_room[0] tx_room[1] tx_room[2] tx_room[3] u_config.register_known
              u_config.register_data[0] u_config.register_data[1] u_config.register_data[2] u_config.register_data[3]} {
    set net [$patch_block findNet $name]
    if {$net eq "NULL"} {
        error "patch points: no net $name to keep"
    }
    $net setDoNotTouch 1
}
