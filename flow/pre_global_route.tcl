# Before global route: the share of each layer held back, and no wires
# through the gaps between stacked memories

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Share of each layer held back for detailed routing: one less the peak
# demand of the layer, less 5% for the repairs after the first route,
# rounded down to 5% and at most the platform's quarter (plan, Floorplan).
# The peak is the busiest 5 um window against its free tracks in a full
# route with nothing held back: M2, M3, M5 and M7 stay under 60%, M4 peaks
# at 71% in the middle of the channel, and M6 at 89% where the ingress data
# and the configuration unit's nets cross the east memory column beside its
# gap. With M6 at 15% that place overflowed by 8 tracks.
foreach layer {M2 M3 M5 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.05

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
