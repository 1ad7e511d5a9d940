# Port registers at their west pins, fixed while global placement runs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# The port strip ends at the west halo of the first memory column
set cluster_x0 [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set cluster_x0 [expr {min($cluster_x0, [[$inst getBBox] xMin])}]
    }
}
set strip_x1 [expr {$cluster_x0 - 2 * $dbu}]

# Rows of the strip, and what already stands in them (taps, end caps)
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $strip_x1} {
        lappend strip_rows [list [$box yMin] $row]
    }
}
set strip_rows [lsort -integer -index 0 $strip_rows]
set first_row [[lindex $strip_rows 0 1] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $strip_x1} continue
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Registers by port bit: pass-through stage 1 and the ingress capture
# register, whose next stages have most of the cycle for the wire east. Each
# one takes the first free site from the west edge in the row at its pin, or
# in the nearest row with room. The egress register stays free: fixed at its
# pins, it drew the egress skid into the port strip and left 44 ps less
# setup slack at global route.
set port_of {
    u_passthrough.stage1 pt_in
    u_ingress.capture_data ing_data
}
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^([^\\$]+)(\\\[(\d+)\\\])?\$} [$inst getName] -> register - bit]} continue
    if {![dict exists $port_of $register]} continue
    set port [dict get $port_of $register]
    if {$bit ne ""} {
        set port "$port\[$bit\]"
    }
    dict set registers $port $inst
}
if {[dict size $registers] != 576 + 256} {
    error "port registers: found [dict size $registers] of [expr {576 + 256}]"
}

proc first_free {spans x0 x1 width step} {
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
        if {$x + $width <= [lindex $span 0]} break
        if {[lindex $span 1] > $x} {
            set x [expr {$x0 + (([lindex $span 1] - $x0 + $step - 1) / $step) * $step}]
        }
    }
    if {$x + $width > $x1} {
        return -1
    }
    return $x
}

set ::mru_port_registers {}
dict for {port inst} $registers {
    set pin_y [[[$block findBTerm $port] getBBox] yCenter]
    set nearest [expr {($pin_y - [lindex $strip_rows 0 0]) / $row_height}]
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set offset 0} {$offset < 40 && !$placed} {incr offset} {
        set candidates [list [expr {$nearest + $offset}]]
        if {$offset > 0} {
            lappend candidates [expr {$nearest - $offset}]
        }
        foreach index $candidates {
            if {$index < 0 || $index >= [llength $strip_rows]} continue
            lassign [lindex $strip_rows $index] y row
            set box [$row getBBox]
            set spans {}
            if {[info exists taken($y)]} {
                set spans $taken($y)
            }
            set x [first_free $spans [$box xMin] [expr {min([$box xMax], $strip_x1)}] $width [$row getSpacing]]
            if {$x < 0} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken($y) [list $x [expr {$x + $width}]]
            lappend ::mru_port_registers [$inst getName]
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "port registers: no room for [$inst getName] near $port"
    }
}
puts "Port registers: [llength $::mru_port_registers] fixed in the port strip"
