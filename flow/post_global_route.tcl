# After timing repair at global route: hold by kind of path, hold buffers off
# the setup-critical paths, then slew and capacitance once more, and no
# overflow

source [file join [file dirname [info script]] hold_kinds.tcl]
source [file join [file dirname [info script]] hold_branches.tcl]
set block [ord::get_db_block]

# The flow's repair before this hook pads every endpoint to the smallest
# margin; the kinds that need more get it here, on global-route estimates.
# Then the hold buffers of both go off the setup-critical paths.
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_by_kind $::env(MRU_HOLD_MARGINS_GRT) $::env(SETUP_SLACK_MARGIN)
move_hold_buffers_off_setup $::env(MRU_HOLD_MARGINS_GRT) grt

# Timing repair rebuffers nets after the flow's design repair, and three pins
# of one such net came out at 185 ps against the 150 ps slew limit once
# extracted. Design repair therefore runs again last, with a margin for the
# difference between global-route estimates and extraction.
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement

# The router leaves a marker for each gcell edge over its capacity, and
# keeps older markers when a route leaves none, so they are cleared before
# each route.
proc overflow_edges {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}
proc clear_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
clear_overflow
global_route -end_incremental

# An incremental route moves only the nets that changed. Where that leaves
# an edge over capacity, the repaired netlist is routed again in full. With
# 30 rounds the full route still took the last edges off in its final
# rounds (2, 2, 1, 1 over capacity), so it gets 100.
if {[overflow_edges] > 0} {
    puts "Global route: [overflow_edges] gcell edges over capacity after the repairs, routed again in full"
    clear_overflow
    global_route -congestion_iterations 100 -verbose
}
estimate_parasitics -global_routing

# Detailed routing starts only from global routes without overflow
if {[overflow_edges] > 0} {
    set category [$block findMarkerCategory "Global route"]
    foreach kind [$category getMarkerCategories] {
        foreach marker [lrange [$kind getMarkers] 0 9] {
            set box [$marker getBBox]
            puts [format "Global route: %s at %.2f %.2f um" [$kind getName] \
                [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        }
    }
    error "global route: [overflow_edges] gcell edges over capacity before detailed routing"
}
puts "Global route: no gcell edge over capacity"
