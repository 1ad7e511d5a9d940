# Bad input for the stop at global route (tests/cases/grt_overflow.mk), run
# in place of the hook before global route.
#
# The flow's own hook runs first. Then every routing layer is closed over a
# window of standard cells in the middle of the die, so the nets with pins
# in it cannot be routed without overflow. The router stops by itself on
# overflow unless it is told to allow it; here every full route is told to,
# so that the routes reach the flow's check before detailed routing as they
# would from a router that returned with edges over capacity.

source [file join [file dirname [info script]] .. .. flow pre_global_route.tcl]

foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment {130 80 140 90} -layer $layer -adjustment 1.0
}
puts "Case: M2 to M7 closed over (130, 80) to (140, 90) um"

if {[llength [info commands ::mru_case_global_route]] == 0} {
    rename ::global_route ::mru_case_global_route
    proc ::global_route {args} {
        if {"-start_incremental" ni $args && "-end_incremental" ni $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::mru_case_global_route {*}$args
    }
}
