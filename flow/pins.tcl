# Pins of mru, placed after the power grid so that none lands on a strap

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Channel between the memory columns and sprayer region east of the
# cluster, from the placed SRAMs
set memories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend memories [$inst getBBox] }
        fakeram7_2048x39 { set group_table [$inst getBBox] }
    }
}
set column_edges [lsort -integer -unique [concat [lmap box $memories { $box xMin }] [lmap box $memories { $box xMax }]]]
if {[llength $column_edges] != 4} {
    error "pins: the reorder memories do not stand in two columns"
}
lassign [lrange $column_edges 1 end] channel_x0 channel_x1 cluster_x1
set channel_middle [expr {($channel_x0 + $channel_x1) / 2}]
set sprayer_x1 [expr {[$group_table xMin] - round(5.0 * $dbu)}]
set sprayer_middle [expr {($cluster_x1 + $sprayer_x1) / 2}]

# Bits of a bus, high to low
proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Tracks of a layer across an edge (y on west and east, x on north and
# south) from one place to another, less those of supply wires within 10 um
# of the edge
proc free_tracks {edge layer_name from to} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set die [$block getDieArea]
    set reach [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set clear [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set across [expr {$edge in {west east}}]
    set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]

    set taken {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                switch $edge {
                    west { set near [expr {[$box xMin] < [$die xMin] + $reach}] }
                    east { set near [expr {[$box xMax] > [$die xMax] - $reach}] }
                    south { set near [expr {[$box yMin] < [$die yMin] + $reach}] }
                    north { set near [expr {[$box yMax] > [$die yMax] - $reach}] }
                }
                if {!$near} continue
                if {$across} {
                    lappend taken [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
                } else {
                    lappend taken [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < $from || $track > $to} continue
        set blocked 0
        foreach span $taken {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $track
        }
    }
    return $free
}

# Pins spread evenly along an edge in the order given (north to south, or
# west to east), taking the layers in turn
proc place_edge {edge names layers from to} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set layer_count [llength $layers]
    foreach layer $layers {
        set tracks($layer) [free_tracks $edge $layer $from $to]
        if {$edge in {west east}} {
            set tracks($layer) [lreverse $tracks($layer)]
        }
        set share [expr {($count + $layer_count - 1 - [lsearch $layers $layer]) / $layer_count}]
        if {[llength $tracks($layer)] < 2 * $share} {
            error "pins: $share pins on $layer at the $edge edge need [expr {2 * $share}] free tracks, and there are [llength $tracks($layer)]"
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % $layer_count}]]
        set share [expr {($count + $layer_count - 1 - [lsearch $layers $layer]) / $layer_count}]
        set slot [expr {$index / $layer_count}]
        set free [llength $tracks($layer)]
        set track [lindex $tracks($layer) [expr {int(($slot + 0.5) * $free / $share)}]]
        switch $edge {
            west { set location [list [$die xMin] $track] }
            east { set location [list [$die xMax] $track] }
            south { set location [list $track [$die yMin]] }
            north { set location [list $track [$die yMax]] }
        }
        set location [lmap value $location { expr {double($value) / $dbu} }]
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
    }
}

proc receive_pins {plane} {
    return [concat pl${plane}_rx_early pl${plane}_rx_valid pl${plane}_rx_last [bits pl${plane}_rx_data 255 0] \
        pl${plane}_win_out_valid [bits pl${plane}_win_out_flow 4 0]]
}

proc transmit_pins {plane} {
    return [concat pl${plane}_tx_valid pl${plane}_tx_last [bits pl${plane}_tx_data 255 0] pl${plane}_tx_credit \
        pl${plane}_win_in_valid [bits pl${plane}_win_in_flow 4 0]]
}

# West: pass-through bits 575-288, ingress, clocks, resets and test, egress,
# pass-through bits 287-0
set ingress [concat ing_valid ing_last [bits ing_data 255 0] ing_ready]
set test {core_clk lnk_clk scan_clk core_rst_n lnk_rst_n test_mode scan_en}
for {set chain 19} {$chain >= 0} {incr chain -1} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set egress [concat egr_valid egr_last egr_resp [bits egr_mask 31 0] [bits egr_data 255 0] egr_ready]
set west [concat [bits pt_in 575 288] $ingress $test $egress [bits pt_in 287 0]]
place_edge west $west {M4 M6} [$core yMin] [$core yMax]

# East: pass-through out, on M6 alone, as M4 there would run into the group table
place_edge east [bits pt_out 575 0] {M6} [$core yMin] [$core yMax]

# North: planes 0 and 1, receive pins over the channel, transmit pins over
# the sprayer region. Receive pins over a memory column would need M6 jogs
# across it to reach their capture registers.
place_edge north [receive_pins 0] {M5 M7} $channel_x0 $channel_middle
place_edge north [receive_pins 1] {M5 M7} $channel_middle $channel_x1
place_edge north [transmit_pins 0] {M5 M7} $cluster_x1 $sprayer_middle
place_edge north [transmit_pins 1] {M5 M7} $sprayer_middle $sprayer_x1

# South: planes 2 and 3
place_edge south [receive_pins 2] {M5 M7} $channel_x0 $channel_middle
place_edge south [receive_pins 3] {M5 M7} $channel_middle $channel_x1
place_edge south [transmit_pins 2] {M5 M7} $cluster_x1 $sprayer_middle
place_edge south [transmit_pins 3] {M5 M7} $sprayer_middle $sprayer_x1

# Every port has its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
