# Before global placement: clock gates at the tap, port registers at their pins, pass-through stages in
# columns, the egress register and ingress first beat level with their pins
set flow_dir [file dirname [info script]]
source $flow_dir/patch_points.tcl
source $flow_dir/clock_gates.tcl
source $flow_dir/port_registers.tcl
source $flow_dir/passthrough_place.tcl
source $flow_dir/bus_registers.tcl
source $flow_dir/channel_density.tcl
