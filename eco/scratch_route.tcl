# Scratch routing session of a metal-only ECO

source [file join [file dirname [info script]] shapes.tcl]

foreach lef $::env(MRU_LEFS) {
    read_lef $lef
}
read_def $::env(MRU_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Change list
set changed {}
set list_file [open $::env(MRU_NETS)]
foreach name [split [read $list_file] "\n"] {
    set name [string trim $name]
    if {$name ne "" && ![string match #* $name]} {
        lappend changed $name
    }
}
close $list_file
set changed_nets {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: net $name of the change list is not in the DEF"
    }
    if {[$net isSpecial]} {
        error "eco: net $name of the change list is special"
    }
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        error "eco: net $name of the change list still has wiring"
    }
    lappend changed_nets $net
}
puts "ECO nets: [llength $changed_nets]"

# Every other net is made special, its wiring special wires, because the
# router moves any regular wire in its way, clock trunks and dont_touch
# nets included
set start [clock milliseconds]
set held 0
set shape_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape - layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
            incr shape_count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "Held nets: %d, %d shapes as special wires, %.1f s" $held $shape_count \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

# Layers of the change
set bottom_layer $::env(MRU_BOTTOM_LAYER)
set top_layer $::env(MRU_TOP_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer
set_net_routing -layers $bottom_layer-$top_layer [lmap net $changed_nets {$net getName}]

# Markers by type in a router report
proc markers {report} {
    set counts [dict create]
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^violation type: (.*)$} $line - type]} {
            dict incr counts $type
        }
    }
    close $stream
    return $counts
}

# The held layout before routing: only the changed nets may be open
set report $::env(MRU_OUT_DIR)/drc_held.rpt
detailed_route -check_only -output_drc $report -verbose 0
set held_markers [markers $report]
puts "ECO router markers before routing: [expr {[llength $held_markers] ? $held_markers : 0}]"

# The flow's settings before global route, then the gaps between stacked
# memories closed on M2 to M4 by obstructions for this session. The flow
# closes them to global route alone, and the detailed router still runs
# release 1.3's wires, and the ECO's, through them.
source $::env(MRU_GRT_SETUP)
set memories {}
foreach inst [$block getInsts] {
    if {[string match $::env(MRU_COLUMN_MASTER) [[$inst getMaster] getName]]} {
        lappend memories $inst
    }
}
set gaps {}
set obstructions {}
foreach upper $memories {
    foreach lower $memories {
        set top [$upper getBBox]
        set bottom [$lower getBBox]
        if {[$top xMin] != [$bottom xMin] || [$top yMin] <= [$bottom yMax]} {
            continue
        }
        set gap [list [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
        lappend gaps $gap
        foreach layer {M2 M3 M4} {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$gap]
        }
        puts "ECO: gap from [$lower getName] to [$upper getName] closed on M2 to M4"
    }
}

set start [clock milliseconds]
global_route -critical_nets_percentage 0 -verbose
puts [format "Global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -skip_antennas \
    -droute_end_iter 64 -output_drc $::env(MRU_OUT_DIR)/drc_route.rpt -verbose 1
puts [format "Detailed route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# The router's count on the layout as it will be spliced: the obstructions
# go first, since wires of release 1.3 in the gaps would count against them
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
set report $::env(MRU_OUT_DIR)/drc_final.rpt
detailed_route -check_only -output_drc $report -verbose 0
set final_markers [markers $report]
set final_count 0
dict for {type count} $final_markers {
    incr final_count $count
}
puts "ECO router markers after routing: $final_count [expr {$final_count ? $final_markers : ""}]"

# Wiring of the changed nets by layer, and any wire through a closed gap
set through_gaps 0
set unrouted 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        puts "ECO net [$net getName]: unrouted"
        incr unrouted
        continue
    }
    set layers [dict create]
    foreach shape [wire_shapes $wire] {
        lassign $shape kind layer x0 y0 x1 y1
        dict incr layers [$layer getName]
        if {$kind eq "wire" && [$layer getName] in {M2 M3 M4}} {
            foreach gap $gaps {
                lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
                if {$x0 < $gap_x1 && $x1 > $gap_x0 && $y0 < $gap_y1 && $y1 > $gap_y0} {
                    puts "ECO net [$net getName]: [$layer getName] through a memory gap at $x0 $y0 $x1 $y1"
                    incr through_gaps
                }
            }
        }
    }
    puts "ECO net [$net getName]: [join [lsort -stride 2 [dict get $layers]]]"
}
puts "ECO wires through memory gaps on M2 to M4: $through_gaps"

write_def $::env(MRU_OUT_DEF)

set held_other [dict remove $held_markers Open]
if {[dict size $held_other] || $final_count || $through_gaps || $unrouted} {
    puts "FAIL eco route: [dict size $held_other] marker types on the held layout, $final_count markers after\
        routing, $unrouted nets unrouted, $through_gaps wires through memory gaps"
    exit 1
}
puts "PASS eco route: [llength $changed_nets] nets routed on $bottom_layer to $top_layer, no router marker"
