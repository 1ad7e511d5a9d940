# Full global route of a layout with given holdbacks, its segments and gcell usage written for route_demand.py
#   MRU_DB=5_1_grt.odb MRU_OUT=build/demand/run [MRU_HOLDBACK="M2 0 M3 0 M4 0 M5 0 M6 0 M7 0"] openroad -exit route_demand.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(MRU_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The flow's layers and gap closures, then the holdbacks asked for
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7
source $root/flow/pre_global_route.tcl
set holdback [expr {[info exists ::env(MRU_HOLDBACK)] ? $::env(MRU_HOLDBACK) : "M2 0 M3 0 M4 0 M5 0 M6 0 M7 0"}]
foreach {layer share} $holdback {
    set_global_routing_layer_adjustment $layer $share
}
global_route -critical_nets_percentage 0 -allow_congestion -verbose
write_global_route_segments $::env(MRU_OUT).segs

# Capacity and usage of every gcell by layer; usage counts the wires and
# whatever else the router holds on the gcell (straps, rails, obstructions)
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set stream [open $::env(MRU_OUT).grid w]
puts $stream "pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < $columns} {incr i} {
        set capacity {}
        set usage {}
        for {set j 0} {$j < $rows} {incr j} {
            lappend capacity [expr {int([$grid getCapacity $layer $i $j])}]
            lappend usage [expr {int([$grid getUsage $layer $i $j])}]
        }
        puts $stream "$name $i [join $capacity ,] [join $usage ,]"
    }
}
close $stream
puts "Route demand: $columns x $rows gcells written to $::env(MRU_OUT).grid"
