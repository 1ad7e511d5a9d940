# Egress register at the west edge of the channel, each bit level with its pin, fixed while global placement runs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Left free, global placement pulled 195 of the 256 egr_data flops into the
# port strip, bunched at y 64 to 90 um beside the egress skid rather than
# along their pins (y 43 to 80 um). Their next-state wires then crossed the
# west memory column on M6 in that bunch, beside the ingress band and the
# test pins, at up to 89% of the free tracks. Held at the channel's west
# edge level with their pins, the register's outputs cross within the
# egress band. Held at the pins in the port strip, the register drew the
# skid after it and lost 44 ps of setup slack (run record, floorplan and
# congestion), so it stays on the channel side.
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend column_edges [[$inst getBBox] xMax]
    }
}
set memory_x1 [tcl::mathfunc::min {*}$column_edges]

# Rows that start at the west memories' halo or a queue table's, and what
# already stands in them
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $memory_x1 && [$box xMin] < $memory_x1 + 20 * $dbu} {
        lappend channel_rows [list [$box yMin] $row]
    }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
set row_height [[[lindex $channel_rows 0 1] getBBox] dy]
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $memory_x1 || [$box xMin] >= $memory_x1 + 30 * $dbu} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend egress_taken($y) [list [$box xMin] [$box xMax]]
    }
}

# Flops by bit
set egress_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_egress\.egr_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        dict set egress_flops $bit $inst
    }
}
if {[dict size $egress_flops] != 256} {
    error "egress register: found [dict size $egress_flops] egr_data flops, not 256"
}

# Each bit takes the first free site from the west end of the row at its
# pin, within three flop widths, or of the nearest row with room
set ::mru_egress_registers {}
dict for {bit inst} $egress_flops {
    set pin_y [[[$block findBTerm "egr_data\[$bit\]"] getBBox] yCenter]
    set width [[$inst getMaster] getWidth]
    set candidates [lsort -integer -index 1 [lmap entry $channel_rows {
        list [lindex $entry 1] [expr {abs([lindex $entry 0] + $row_height / 2 - $pin_y)}] [lindex $entry 0]
    }]]
    set placed 0
    foreach candidate [lrange $candidates 0 39] {
        lassign $candidate row distance y
        set box [$row getBBox]
        set step [$row getSpacing]
        set x0 [$box xMin]
        set x1 [expr {min([$box xMax], $x0 + 3 * $width)}]
        set x $x0
        set spans [expr {[info exists egress_taken($y)] ? $egress_taken($y) : {}}]
        foreach span [lsort -integer -index 0 $spans] {
            if {$x + $width <= [lindex $span 0]} break
            if {[lindex $span 1] > $x} {
                set x [expr {$x0 + (([lindex $span 1] - $x0 + $step - 1) / $step) * $step}]
            }
        }
        if {$x + $width > $x1} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend egress_taken($y) [list $x [expr {$x + $width}]]
        lappend ::mru_egress_registers [$inst getName]
        set placed 1
        break
    }
    if {!$placed} {
        error "egress register: no room for [$inst getName] near egr_data\[$bit\]"
    }
}
puts [format "Egress register: %d flops fixed at the channel's west edge from x %.2f um" \
    [llength $::mru_egress_registers] [expr {double($memory_x1) / $dbu}]]
