# Before global route: the share of each layer held back, and no wires
# through the gaps between stacked memories

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Share of each layer held back for detailed routing, from the demand of a
# full route with nothing held back (plan, Floorplan). In the busiest 5 um
# window of a layer, the tracks that the demand leaves free, spread over
# the window's gcells and rounded down to whole tracks, may be held back,
# up to the platform's quarter. M6 carries 495 wires on 603 free tracks
# over 81 gcells where the ingress data and the configuration unit's nets
# cross the east memory column beside its gap: one track of its nine per
# gcell, which the router takes for any share from 1% to 11%. With two
# tracks (15%) the route overflowed by 3 tracks. Every other layer leaves
# more than a quarter of its tracks free in its busiest window.
foreach layer {M2 M3 M4 M5 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}
set_global_routing_layer_adjustment M6 0.10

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
