# Egress register and ingress first beat held level with their pins east of a memory column while global placement runs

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
#
# The ingress data crossed the east memory column the same way, bunched at
# y 82 to 99 um beside the ingress queue, at 88% of the free M6 tracks,
# while its pins span y 92 to 128 um. The first beat register, which the
# capture register feeds along with the queue, is held just east of that
# column level with the pins.
proc hold_beside_column {label pattern count port column_x} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Rows that start within 20 um east of the column (its halo, or a queue
    # table's), and what already stands in them
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $column_x && [$box xMin] < $column_x + 20 * $dbu} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set row_height [[[lindex $rows 0 1] getBBox] dy]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $column_x || [$box xMin] >= $column_x + 30 * $dbu} continue
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \\.} $pattern]\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> bit]} {
            dict set flops $bit $inst
        }
    }
    if {[dict size $flops] != $count} {
        error "$label: found [dict size $flops] $pattern flops, not $count"
    }

    # Each bit takes the first free site from the west end of the row at its
    # pin, within three flop widths, or of the nearest row with room
    set held {}
    dict for {bit inst} $flops {
        set pin [$block findBTerm "$port\[$bit\]"]
        if {$pin eq "NULL"} {
            error "$label: no pin $port\[$bit\] for [$inst getName]"
        }
        set pin_y [[$pin getBBox] yCenter]
        set width [[$inst getMaster] getWidth]
        set candidates [lsort -integer -index 1 [lmap entry $rows {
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
            set spans [expr {[info exists taken($y)] ? $taken($y) : {}}]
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
            lappend taken($y) [list $x [expr {$x + $width}]]
            lappend held [$inst getName]
            set placed 1
            break
        }
        if {!$placed} {
            error "$label: no room for [$inst getName] near $port\[$bit\]"
        }
    }
    puts [format "%s: %d flops fixed east of x %.2f um level with %s" $label [llength $held] \
        [expr {double($column_x) / $dbu}] $port]
    return $held
}

# Memory columns by their east edges, west first
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend column_edges [[$inst getBBox] xMax]
    }
}
set column_edges [lsort -integer -unique $column_edges]
if {[llength $column_edges] != 2} {
    error "bus registers: the reorder memories do not stand in two columns"
}

set ::mru_bus_registers [concat \
    [hold_beside_column "Egress register" u_egress.egr_data 256 egr_data [lindex $column_edges 0]] \
    [hold_beside_column "Ingress first beat" u_ingress.first_beat 255 ing_data [lindex $column_edges 1]]]
