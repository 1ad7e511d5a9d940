# Free tracks of one layer over the east memory column of a routed DEF

source [file join [file dirname [info script]] shapes.tcl]

foreach lef $::env(MRU_LEFS) {
    read_lef $lef
}
read_def $::env(MRU_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(MRU_LAYER)]
if {$layer eq "NULL" || $layer eq ""} {
    puts "FAIL capacity: no layer $::env(MRU_LAYER)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(MRU_MARGIN_UM) * $dbu)}]
set least $::env(MRU_MIN_FREE)

set column [east_column $block $::env(MRU_COLUMN_MASTER)]
if {$column eq ""} {
    puts "FAIL capacity: no macro of master $::env(MRU_COLUMN_MASTER)"
    exit 1
}
lassign $column column column_x0 column_y0 column_x1 column_y1
set span_x0 [expr {$column_x0 - $margin}]
set span_x1 [expr {$column_x1 + $margin}]
set names {}
foreach inst $column {
    lappend names [$inst getName]
}
puts [format "Column: %s, x %.3f to %.3f um, y %.3f to %.3f um, margin %.3f um" [join [lsort $names] ", "] \
    [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}] \
    [expr {double($column_y0) / $dbu}] [expr {double($column_y1) / $dbu}] [expr {double($margin) / $dbu}]]

# Shapes on the layer within the span, by kind
set name [$layer getName]
set shapes {}
proc keep {kind x0 y0 x1 y1} {
    global shapes span_x0 span_x1 column_y0 column_y1 margin
    if {$x1 > $span_x0 && $x0 < $span_x1 && $y1 > $column_y0 - $margin && $y0 < $column_y1 + $margin} {
        lappend shapes [list $kind $x0 $y0 $x1 $y1]
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne "" && [[$wire getBBox] xMax] >= $span_x0 && [[$wire getBBox] xMin] <= $span_x1} {
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "wire"} {
                lassign $shape - shape_layer x0 y0 x1 y1
                if {[$shape_layer getName] eq $name} {
                    keep signal $x0 $y0 $x1 $y1
                }
            } else {
                lassign $shape - via x y
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq $name} {
                        keep signal [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                    }
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [$sbox getViaBoxes]
            } else {
                set boxes [list $sbox]
            }
            foreach part $boxes {
                if {[[$part getTechLayer] getName] eq $name} {
                    keep supply [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] eq $name} {
                keep pin [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $span_x0 || [$bbox xMin] > $span_x1} {
        continue
    }
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set master_boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend master_boxes {*}[$mpin getGeometry]
        }
    }
    foreach master_box $master_boxes {
        set master_layer [$master_box getTechLayer]
        if {$master_layer ne "NULL" && $master_layer ne "" && [$master_layer getName] eq $name} {
            set rect [$master_box getBox]
            $transform apply $rect
            keep cell [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}

# A track is free when no shape comes within the layer's spacing (by the
# shape's width) of a least-width wire on it, anywhere along the span. A
# blocked track counts for the kind of its first blocker.
set half_width [expr {[$layer getWidth] / 2}]
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y - $half_width >= $column_y0 && $y + $half_width <= $column_y1} {
        lappend tracks $y
    }
}
set blocked [dict create signal 0 supply 0 pin 0 cell 0]
set free 0
set free_runs {}
foreach y $tracks {
    set blocker ""
    foreach shape $shapes {
        lassign $shape kind x0 y0 x1 y1
        set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$span_x1 - $span_x0}]]
        if {$y0 < $y + $half_width + $spacing && $y1 > $y - $half_width - $spacing} {
            set blocker $kind
            break
        }
    }
    if {$blocker eq ""} {
        incr free
        lappend free_runs $y
    } else {
        dict incr blocked $blocker
    }
}
puts [format "%s tracks across the column: %d, free %d; blocked by signal wires %d, supply wires %d, pins %d, cells %d" \
    $name [llength $tracks] $free [dict get $blocked signal] [dict get $blocked supply] [dict get $blocked pin] \
    [dict get $blocked cell]]
if {[info exists ::env(MRU_FREE_LIST)] && $::env(MRU_FREE_LIST) ne ""} {
    set out [open $::env(MRU_FREE_LIST) w]
    foreach y $free_runs {
        puts $out [format "%.3f" [expr {double($y) / $dbu}]]
    }
    close $out
}
if {$free < $least} {
    puts "FAIL capacity: $name free $free of [llength $tracks] over the column, at least $least needed"
    exit 1
}
puts "PASS capacity: $name free $free of [llength $tracks] over the column, at least $least needed"
