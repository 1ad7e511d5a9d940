# Spare cells of a layout by type, area and clock branch, with their keep-outs
#
#   MRU_DB=layout.odb $OPENROAD_EXE -exit spare_report.tcl

read_db $::env(MRU_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults {}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Areas of the floorplan, east to west between the macro columns
set west_column [$core xMax]
set east_column [$core xMin]
set group_table ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 {
            set box [$inst getBBox]
            set west_column [expr {min($west_column, [$box xMax])}]
            set east_column [expr {max($east_column, [$box xMin])}]
        }
        fakeram7_2048x39 { set group_table [$inst getBBox] }
    }
}
if {$group_table eq "" || $west_column >= $east_column} {
    error "spare report: memory columns or group table not found"
}
proc area_of {x} {
    upvar west_column west_column east_column east_column group_table group_table
    if {$x < $west_column} { return west }
    if {$x < $east_column} { return channel }
    if {$x < [$group_table xMin]} { return sprayer }
    return east
}

# Keep-outs: macros with their halos, and the pass-through stages' columns
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        set box [$blockage getBBox]
        lappend keepouts [list "halo of [[$blockage getInstance] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[regexp {^u_passthrough\.stage([123])} [$inst getName] -> stage]} {
        set box [$inst getBBox]
        if {![info exists stage_x0($stage)]} {
            set stage_x0($stage) [$box xMin]
            set stage_x1($stage) [$box xMax]
        }
        set stage_x0($stage) [expr {min($stage_x0($stage), [$box xMin])}]
        set stage_x1($stage) [expr {max($stage_x1($stage), [$box xMax])}]
    }
}
foreach stage {1 2 3} {
    if {![info exists stage_x0($stage)]} {
        error "spare report: no flops of pass-through stage $stage"
    }
    lappend keepouts [list "pass-through stage $stage" $stage_x0($stage) [$core yMin] $stage_x1($stage) [$core yMax]]
}

# Clock branch of a flop: the first clock gate above it, through buffers and
# inverters
proc branch_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ungated
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {[regexp {u_clocks\.u_gate_([a-z]+)\.u_icg} $name -> region]} {
                return $region
            }
            return "local:$name"
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return ungated
        }
        set net [[$driver findITerm A] getNet]
    }
    return ungated
}

# Tie nets of the spares, and whether a spare still stands as placed
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc spare_used {inst} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
            if {$pin eq "D" && ![tie_net [$iterm getNet]]} {
                return 1
            }
        } elseif {[string match TIE* $master]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                        return 1
                    }
                }
            }
        } elseif {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                return 1
            }
        } elseif {![tie_net [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

set spares 0
set spare_area 0.0
set used {}
set holds {}
set types {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} type
    set box [$inst getBBox]
    set area [area_of [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict incr count $type,$area
    if {$type ni $types} {
        lappend types $type
    }
    dict set type_area $type [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spares

    foreach keepout $keepouts {
        lassign $keepout what x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend faults "[$inst getName] at [format {%.2f %.2f} [um [$box xMin]] [um [$box yMin]]] um lies in $what"
        }
    }
    if {[string match SDFH* [$master getName]]} {
        set branch [branch_of $inst]
        if {[string match local:* $branch]} {
            lappend faults "[$inst getName] is clocked below the local gate [string range $branch 6 end]"
        }
        dict incr flops $branch,$area
    }
    if {[spare_used $inst]} {
        lappend used [$inst getName]
    }

    # Hold buffers that pad a spare's own pins
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {$other ne $iterm && [string match hold* [[$other getInst] getName]]} {
                lappend holds "[$inst getName]/[[$iterm getMTerm] getName] beside [[$other getInst] getName]"
            }
        }
    }
}
if {$spares == 0} {
    error "spare report: no spare cells (named spare_*) in the layout"
}

# Tables
set areas {west channel sprayer east}
puts "Spare cells of [file tail $::env(MRU_DB)]"
puts [format "%-10s %8s %8s %8s %8s %8s %10s" type {*}$areas total "area um2"]
foreach type [lsort $types] {
    set total 0
    set row {}
    foreach area $areas {
        set value [expr {[dict exists $count $type,$area] ? [dict get $count $type,$area] : 0}]
        lappend row $value
        incr total $value
    }
    puts [format "%-10s %8d %8d %8d %8d %8d %10.2f" $type {*}$row $total [expr {$total * [dict get $type_area $type]}]]
}
puts [format "%-10s %44d %10.2f" all $spares $spare_area]
puts ""
puts "Spare flops by clock branch"
puts [format "%-10s %8s %8s %8s %8s %8s" branch {*}$areas total]
foreach branch [lsort -unique [lmap key [dict keys $flops] { lindex [split $key ,] 0 }]] {
    set total 0
    set row {}
    foreach area $areas {
        set value [expr {[dict exists $flops $branch,$area] ? [dict get $flops $branch,$area] : 0}]
        lappend row $value
        incr total $value
    }
    puts [format "%-10s %8d %8d %8d %8d %8d" $branch {*}$row $total]
}
puts ""
puts "Spares in use: [llength $used]"
foreach name [lsort $used] {
    puts "  $name"
}

puts "Hold buffers at spare pins: [llength $holds]"
foreach hold [lsort $holds] {
    puts "  $hold"
}

foreach fault $faults {
    puts "FAIL spares: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts [format "PASS spares: %d cells, %.2f um2, none in a keep-out or pass-through column, no flop below a local gate" \
    $spares $spare_area]
