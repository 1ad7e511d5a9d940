# Wire shapes of a net, and the east column of a memory macro

proc wire_width {layer rule} {
    if {$rule ne "NULL" && $rule ne ""} {
        set ndr [$rule getNonDefaultRule]
        set layer_rule [$ndr getLayerRule $layer]
        if {$layer_rule ne "NULL" && $layer_rule ne ""} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# Each shape is {wire LAYER X0 Y0 X1 Y1}, a segment or a patch, or
# {via VIA X Y}, with VIA a dbTechVia or a dbVia
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set rule ""
                set last ""
            } \
            $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                    set ext ""
                }
                set point [list $x $y $ext]
                if {$last ne ""} {
                    lappend shapes [segment_box $layer $rule $last $point]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                if {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lassign $last x y
                lappend shapes [list via $via $x $y]
                # The path goes on from the via's other metal
                if {[[$via getBottomLayer] getName] eq [$layer getName]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set last [list $x $y ""]
            } \
            $odb::dbWireDecoder_RECT {
                lassign [$decoder getRect] dx1 dy1 dx2 dy2
                lassign $last x y
                lappend shapes [list wire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
    }
    rename $decoder ""
    return $shapes
}

# A segment gets the DEF extension, half its width at each end, unless the
# point gives its own
proc segment_box {layer rule from to} {
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    set half [expr {[wire_width $layer $rule] / 2}]
    if {$ext1 eq ""} {
        set ext1 $half
    }
    if {$ext2 eq ""} {
        set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list wire $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
    }
    return [list wire $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

# Eastmost column of the macros of a master: those that share the x span of
# the one furthest east. Returns {instances x0 y0 x1 y1}.
proc east_column {block master} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match $master [[$inst getMaster] getName]]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        return {}
    }
    set east_edge 0
    foreach inst $macros {
        set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
    set column {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] > $east_edge - [$box getDX] / 2} {
            lappend column $inst
        }
    }
    set box [[lindex $column 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $column {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $column $x0 $y0 $x1 $y1]
}
