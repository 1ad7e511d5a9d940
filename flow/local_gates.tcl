# Local clock gates at the centroid of the flops they clock, after global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set local_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clocks?u_gate_* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "local gates: [$inst getName] drives nothing"
    }

    # Flops on the gated net
    set sum_x 0
    set sum_y 0
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
            error "local gates: [$inst getName] clocks [$sink getName], which is no flop"
        }
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
        incr flops
    }
    if {$flops == 0} {
        error "local gates: [$inst getName] clocks no flop"
    }

    # Legalization moves the gate to the nearest free site
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$sum_x / $flops - $width / 2}]
    set y [expr {$sum_y / $flops - $height / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr local_gates
    puts [format "Local gate %s at %.2f %.2f um, %d flops" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flops]
}
puts "Local gates: $local_gates placed at their flops' centroids"
