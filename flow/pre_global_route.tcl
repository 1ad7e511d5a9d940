# Before global route: room on M6 over the memory columns, and no wires
# through the gaps between stacked memories

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The SRAMs block M1 to M4, so the ingress, egress and pass-through buses
# cross the west memory column on M6 alone, the only horizontal layer above
# them; in the ingress band they need about 11 tracks a micron there. The
# platform holds back a quarter of every layer for detailed routing, which
# leaves M6 about 10 over the memories, less than the crossing needs where
# the band is densest. M6 has no cell pins to reach, and over the memories
# its wires run straight from edge to edge, so global route may use every
# M6 track; at 10% and 5% the edge beside the west column's gap still
# overflowed by a track.
set_global_routing_layer_adjustment M6 0.0

# M2 and M4 hold back 15%. With a quarter, after hold repair one to five
# gcell edges stayed a track over capacity on M2, M4 or M6 by turns, at two
# places: the west memory column's pin edge beside its gap, where the
# ingress band crosses, and the south end of the pass-through stage-2
# column, where the link reset's buffer chain ends beside some hundred
# reset gates and buffers, east of the column, so that each of those bits
# crosses the column three times. At a fifth the south end still
# overflowed by a track once hold repair kept its buffers off the setup
# paths. M2 and M4 average 17% and 40% use.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15

# The gap between two stacked memories is the only place where M2 and M4
# cross a memory column, and the gcells at both of its mouths overflowed
# with the wires funnelled into it. Closed on M2 to M4, those wires climb to
# M6 and cross over the memories instead.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend memories $inst
    }
}
foreach upper $memories {
    foreach lower $memories {
        set top [$upper getBBox]
        set bottom [$lower getBBox]
        if {[$top xMin] != [$bottom xMin] || [$top yMin] <= [$bottom yMax]} continue
        set gap [list [expr {double([$top xMin]) / $dbu}] [expr {double([$bottom yMax]) / $dbu}] \
            [expr {double([$top xMax]) / $dbu}] [expr {double([$top yMin]) / $dbu}]]
        foreach layer {M2 M3 M4} {
            set_global_routing_region_adjustment $gap -layer $layer -adjustment 1.0
        }
        puts "Global route: gap from [$lower getName] to [$upper getName] closed on M2 to M4"
    }
}
