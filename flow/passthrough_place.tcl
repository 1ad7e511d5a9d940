# Pass-through stages 2 and 3 in columns east of the reorder cluster, fixed before global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Stage flops by bit
foreach inst [$block getInsts] {
    if {![regexp {^u_passthrough\.stage([23])\\\[(\d+)\\\]} [$inst getName] -> stage bit]} continue
    dict set stage_flops($stage) $bit $inst
}
foreach stage {2 3} {
    set found [expr {[info exists stage_flops($stage)] ? [dict size $stage_flops($stage)] : 0}]
    if {$found != 576} {
        error "pass-through: stage $stage has $found flops, not 576"
    }
    for {set bit 0} {$bit < 576} {incr bit} {
        if {![dict exists $stage_flops($stage) $bit]} {
            error "pass-through: stage $stage has no flop for bit $bit"
        }
    }
}
set flop_width [tcl::mathfunc::max {*}[lmap inst [concat [dict values $stage_flops(2)] [dict values $stage_flops(3)]] {
    [$inst getMaster] getWidth
}]]

# Second memory column and group table
set cluster_x1 [$core xMin]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { set cluster_x1 [expr {max($cluster_x1, [[$inst getBBox] xMax])}] }
        fakeram7_2048x39 { set group_table [$inst getBBox] }
    }
}

# Column edges. The floorplan cut the rows back to the macro halos, so the
# rows east of the second memory column start and end at the halos.
set column_x0 [$core xMax]
set column_x1 [$core xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $cluster_x1 && [$box xMax] <= [$group_table xMin]} {
        set column_x0 [expr {min($column_x0, [$box xMin])}]
        set column_x1 [expr {max($column_x1, [$box xMax])}]
    }
}
if {$column_x0 >= $column_x1} {
    error "pass-through: no rows between the second memory column and the group table"
}

# Sprayer rows, north first, and what stands in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $column_x0 && [$box xMax] >= $column_x1} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set row_height [[[lindex $rows 0 1] getBBox] dy]
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $column_x0 || [$box xMin] >= $column_x1} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend taken($y) [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach entry $rows {
        set y [lindex $entry 0]
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

proc pin_y {port bit} {
    [[[ord::get_db_block] findBTerm "$port\[$bit\]"] getBBox] yCenter
}

# Rows of a band: within half a row of its pins, and on its side of the row
# edge nearest the middle between bits 288 and 287
proc band_rows {rows row_height port high low} {
    set pins {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins [pin_y $port $bit]
    }
    set y0 [expr {[tcl::mathfunc::min {*}$pins] - $row_height / 2}]
    set y1 [expr {[tcl::mathfunc::max {*}$pins] + $row_height / 2}]
    set middle [expr {([pin_y $port 288] + [pin_y $port 287]) / 2.0}]
    set origin [lindex $rows end 0]
    set split [expr {$origin + round(($middle - $origin) / $row_height) * $row_height}]
    set band {}
    foreach entry $rows {
        set y [lindex $entry 0]
        set centre [expr {$y + $row_height / 2}]
        set north_side [expr {$y >= $split}]
        if {$centre >= $y0 && $centre <= $y1 && $north_side == ($high >= 288)} {
            lappend band $entry
        }
    }
    return $band
}

# Free site nearest the west or east end of a span
proc free_site {spans origin step x0 x1 width side} {
    if {$side eq "west"} {
        set x [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
        foreach span [lsort -integer -index 0 $spans] {
            if {$x + $width <= [lindex $span 0]} break
            if {[lindex $span 1] > $x} {
                set x [expr {$origin + (([lindex $span 1] - $origin + $step - 1) / $step) * $step}]
            }
        }
        return [expr {$x + $width <= $x1 ? $x : -1}]
    }
    set x [expr {$origin + (($x1 - $width - $origin) / $step) * $step}]
    foreach span [lsort -integer -decreasing -index 1 $spans] {
        if {$x >= [lindex $span 1]} break
        if {[lindex $span 0] < $x + $width} {
            set x [expr {$origin + (([lindex $span 0] - $width - $origin) / $step) * $step}]
        }
    }
    return [expr {$x >= $x0 ? $x : -1}]
}

# Stage 2 follows the pt_in pins and stage 3 the pt_out pins, so the long
# segment from stage 1 runs straight east and the jog between the two pin
# spreads falls in the sprayer region, clear of the channel. The west pins
# alternate between M4 and M6 and are not in bit order by height, so each
# band is filled in the order of its pins, north to south. The flops stay
# fixed to the end of the flow.
foreach {stage port side} {2 pt_in west 3 pt_out east} {
    set columns 1
    foreach {high low} {575 288 287 0} {
        set band($high) [band_rows $rows $row_height $port $high $low]
        set columns [expr {max($columns, int(ceil(($high - $low + 1.0) / [llength $band($high)])))}]
    }
    set window [expr {($columns + 1) * $flop_width}]
    if {$side eq "west"} {
        set x0 $column_x0
        set x1 [expr {$column_x0 + $window}]
    } else {
        set x0 [expr {$column_x1 - $window}]
        set x1 $column_x1
    }
    foreach {high low} {575 288 287 0} {
        set order {}
        for {set bit $high} {$bit >= $low} {incr bit -1} {
            lappend order [list $bit [pin_y $port $bit]]
        }
        set order [lsort -integer -decreasing -index 1 $order]
        set count [llength $order]
        set band_size [llength $band($high)]
        set last 0
        for {set rank 0} {$rank < $count} {incr rank} {
            set inst [dict get $stage_flops($stage) [lindex $order $rank 0]]
            set width [[$inst getMaster] getWidth]
            set placed 0
            for {set index [expr {max($rank * $band_size / $count, $last)}]} {$index < $band_size} {incr index} {
                lassign [lindex $band($high) $index] y row
                set spans [expr {[info exists taken($y)] ? $taken($y) : {}}]
                set x [free_site $spans [[$row getBBox] xMin] [$row getSpacing] $x0 $x1 $width $side]
                if {$x < 0} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend taken($y) [list $x [expr {$x + $width}]]
                set last $index
                set placed 1
                break
            }
            if {!$placed} {
                error "pass-through: no room for [$inst getName] in the rows of $port bits $high-$low"
            }
        }
    }
    puts [format "Pass-through: stage %d in %d column(s) from %.3f to %.3f um, following %s" \
        $stage $columns [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $port]
}

# Reset gates of stages 2 and 3 beside their flops, on the side their data
# comes from where the window leaves room. Left to global placement, a
# stage-2 gate settled on the wire from its stage-1 driver, a median 13 um
# and up to 80 um from its flop, and a hundred of them piled up east of the
# column's south end, so those bits crossed the column three times. They
# are fixed for global placement only; link_reset.tcl builds their buffers.
proc d_driver {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
    }
    error "pass-through: no driver on the D pin of [$inst getName]"
}

set reach [expr {round(3.0 * $dbu)}]
set ::mru_reset_gates {}
foreach {stage side} {2 east 3 west} {
    dict for {bit flop} $stage_flops($stage) {
        set gate [d_driver $flop]
        set inputs 0
        foreach iterm [$gate getITerms] {
            incr inputs [$iterm isInputSignal]
        }
        if {$inputs != 2 || [$gate isFixed]} {
            error "pass-through: [$gate getName] before [$flop getName] is not a two-input reset gate"
        }
        set box [$flop getBBox]
        set width [[$gate getMaster] getWidth]
        if {$side eq "east"} {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $reach}]
            set nearest west
        } else {
            set x0 [expr {[$box xMin] - $reach}]
            set x1 [$box xMin]
            set nearest east
        }
        set placed 0
        foreach offset {0 1 -1 2 -2 3 -3} {
            set y [expr {[$box yMin] + $offset * $row_height}]
            set index [lsearch -integer -index 0 $rows $y]
            if {$index < 0} continue
            set row [lindex $rows $index 1]
            set spans [expr {[info exists taken($y)] ? $taken($y) : {}}]
            set x [free_site $spans [[$row getBBox] xMin] [$row getSpacing] $x0 $x1 $width $nearest]
            if {$x < 0} continue
            $gate setOrient [$row getOrient]
            $gate setLocation $x $y
            $gate setPlacementStatus FIRM
            lappend taken($y) [list $x [expr {$x + $width}]]
            lappend ::mru_reset_gates [$gate getName]
            set placed 1
            break
        }
        if {!$placed} {
            error "pass-through: no room for [$gate getName] within 3 um of [$flop getName]"
        }
    }
}
puts "Pass-through: [llength $::mru_reset_gates] reset gates of stages 2 and 3 fixed beside their flops"
