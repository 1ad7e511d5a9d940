# Regional clock gates at the core_clk trunk's tap point, before global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# The regional gates stand in the clock unit, the local gates in the units
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clocks?u_gate_* [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 4} {
    error "clock gates: expected 4 regional gates, found [llength $gates]"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# The gates stand two by two in the two rows nearest the die centre, so that
# their clock pins lie within a few ps of each other, and stay there.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $centre_x && [$box xMax] > $centre_x} {
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
    }
}
set rows [lmap pair [lrange [lsort -real -index 0 $rows] 0 1] { lindex $pair 1 }]

# First free site at or east of x in a row
proc free_x {row x width} {
    set box [$row getBBox]
    set site [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            lappend taken [list [$other xMin] [$other xMax]]
        }
    }
    while {1} {
        set clear 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $site - 1) / $site) * $site}]
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
}

foreach {gate_a gate_b} $gates row $rows {
    foreach gate [list $gate_a $gate_b] {
        set width [[$gate getMaster] getWidth]
        set x [free_x $row [expr {$centre_x - $width}] $width]
        $gate setOrient [$row getOrient]
        $gate setLocation $x [[$row getBBox] yMin]
        $gate setPlacementStatus FIRM
        puts "Clock gate [$gate getName] at [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]"
    }
}
