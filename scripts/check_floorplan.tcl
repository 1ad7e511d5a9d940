# Floorplan and scan targets of mru, held against a placed DEF and the flow's settings
#   MRU_DEF=... MRU_CONFIG=... MRU_NETLIST=... openroad -exit scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set def_file [setting MRU_DEF $root/build/flow/3_place.def]
set config_file [setting MRU_CONFIG $root/flow/config.mk]
set netlist_file [setting MRU_NETLIST $root/build/synth/mru.v]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7

set failures 0
proc report {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Flow settings (NAME = value lines of the make include)
set config {}
set file [open $config_file]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set config $name $value
    }
}
close $file

# Libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $config ASAP7_USE_VT] {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro [dict get $config MRU_MACROS] {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# A DEF holds no core box; the rows start at the core's south-west corner,
# and the margins are alike on all sides
set row_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set row_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set margin_x [expr {$row_x0 - [$die xMin]}]
set margin_y [expr {$row_y0 - [$die yMin]}]
set core [odb::Rect]
$core init $row_x0 $row_y0 [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]
proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}
proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

# Outline: 1.6:1, long side west to east, core sized at 52% of the
# synthesized netlist's cells and macros but at least 169.2 um high
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set ratio [expr {double($die_width) / $die_height}]
report [expr {abs($ratio - 1.6) < 0.002}] outline "die [um $die_width] x [um $die_height] um, [format %.3f $ratio]:1 west-east"

set netlist_area 0.0
set file [open $netlist_file]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master ne "NULL"} {
            set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
close $file
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {double([$row_box yMax] - [$row_box yMin]) / $dbu}]
set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set wanted_area [expr {$netlist_area / 0.52}]
set b [expr {2.0 * $margin * 2.6}]
set c [expr {4.0 * $margin * $margin - $wanted_area}]
set wanted_rows [expr {int(ceil((($b + sqrt($b * $b - 6.4 * $c)) / 3.2 - 2.0 * $margin) / $row_height - 1e-6))}]
set least_rows [expr {int(ceil(169.2 / $row_height - 1e-6))}]
set wanted_rows [expr {max($wanted_rows, $least_rows)}]
set rows [expr {round($core_height / $row_height)}]
set start [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
set note [expr {$wanted_rows == $least_rows ? ", height set by the stacked memories" : ""}]
report [expr {$rows == $wanted_rows}] utilization \
    [format "core %.2f x %.2f um (%d rows, rule %d), netlist %.0f um2 = %.1f%% of the core%s" \
        $core_width $core_height $rows $wanted_rows $netlist_area $start $note]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "NOTE placed utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# Macros: kinds, upright orientation, fixed, inside the core, pins facing
# their logic
set memories {}
set tables {}
set groups {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend memories $inst }
        fakeram_32x46 { lappend tables $inst }
        fakeram7_2048x39 { lappend groups $inst }
    }
}
set macros [concat $memories $tables $groups]
report [expr {[llength $memories] == 4 && [llength $tables] == 4 && [llength $groups] == 1}] macros \
    "[llength $memories] reorder memories, [llength $tables] queue tables, [llength $groups] group table"

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
    }
    set x [expr {$sum / $count}]
    expr {$x - [$box xMin] < [$box xMax] - $x ? "west" : "east"}
}

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad "[$inst getName] turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
}
set channel_x0 0
set channel_x1 0
if {[llength $memories] == 4} {
    set cluster_x0 [tcl::mathfunc::min {*}[lmap inst $memories { [$inst getBBox] xMin }]]
    set cluster_x1 [tcl::mathfunc::max {*}[lmap inst $memories { [$inst getBBox] xMax }]]
    set xs [lsort -integer [lmap inst $memories { [$inst getBBox] xMin }]]
    set west_column [lindex $xs 0]
    foreach inst $memories {
        set box [$inst getBBox]
        set west [expr {[$box xMin] == $west_column}]
        if {$west} {
            set channel_x0 [$box xMax]
        } else {
            set channel_x1 [$box xMin]
        }
        set side [pin_side $inst]
        if {$side ne [expr {$west ? "east" : "west"}]} {
            lappend bad "[$inst getName] has its pins $side, away from the channel"
        }
        set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
        set edge_gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$edge_gap > [dbu 0.1]} {
            lappend bad "[$inst getName] stands [um $edge_gap] um off the [expr {$north ? "north" : "south"}] core edge"
        }
    }
    foreach inst $tables {
        set box [$inst getBBox]
        if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1} {
            lappend bad "[$inst getName] lies outside the channel"
        }
    }
}
foreach inst $groups {
    if {[pin_side $inst] ne "west"} {
        lappend bad "[$inst getName] has its pins east"
    }
    if {[$core xMax] - [[$inst getBBox] xMax] > [dbu 0.5]} {
        lappend bad "[$inst getName] is not at the east core edge"
    }
}
report [expr {![llength $bad]}] orientation [expr {[llength $bad] ? [join $bad "; "] : "upright, fixed, pins facing the channel and west"}]

# Keep-outs: no row and no placed cell within a macro's halo (5 um on the
# pin side, 2 um elsewhere), which also keeps the gap between stacked
# memories empty
set halos {}
foreach macro $macros {
    set box [$macro getBBox]
    set pins_west [expr {[pin_side $macro] eq "west"}]
    lappend halos [list [$macro getName] \
        [expr {max([$core xMin], [$box xMin] - [dbu [expr {$pins_west ? 5 : 2}]])}] \
        [expr {max([$core yMin], [$box yMin] - [dbu 2])}] \
        [expr {min([$core xMax], [$box xMax] + [dbu [expr {$pins_west ? 2 : 5}]])}] \
        [expr {min([$core yMax], [$box yMax] + [dbu 2])}]]
}
proc in_halo {box} {
    foreach halo $::halos {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return $name
        }
    }
    return ""
}
set bad {}
foreach row [$block getRows] {
    set macro [in_halo [$row getBBox]]
    if {$macro ne ""} {
        lappend bad "row [$row getName] runs into the halo of $macro"
    }
}
# Cells count only once legalized: global placement leaves them off the rows
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_ys {}
foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set cells 0
set loose 0
set inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set box [$inst getBBox]
    if {![dict exists $row_ys [$box yMin]] || ([$box xMin] - $row_x0) % $site_width} {
        incr loose
    }
    if {[in_halo $box] ne ""} {
        incr inside
        if {[llength $bad] < 6} {
            lappend bad "[$inst getName] lies in the halo of [in_halo $box]"
        }
    }
}
if {$loose} {
    set bad [lsearch -all -inline -not $bad "* lies in the halo of *"]
    puts "NOTE $loose of $cells cells are not yet legalized, so only the rows are held to the halos ($inside cells overlap them now)"
}
report [expr {![llength $bad]}] keep-outs [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "no row and no legalized cell within the halos of [llength $macros] macros (5 um pin side, 2 um elsewhere)"}]

# Pins: each on its edge and layers, in the plan's order
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
proc wanted_edge {name} {
    switch -regexp -- $name {
        {^pt_out} { return east }
        {^pl[01]_} { return north }
        {^pl[23]_} { return south }
        default { return west }
    }
}
set layers_of {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set bad {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend bad "$name has no pin"
        continue
    }
    lassign [pin_place $bterm] x y layer
    set edge [expr {$x <= [$core xMin] ? "west" : $x >= [$core xMax] ? "east" : $y >= [$core yMax] ? "north" : "south"}]
    if {$edge ne [wanted_edge $name]} {
        lappend bad "$name on the $edge edge"
    } elseif {$layer ni [dict get $layers_of $edge]} {
        lappend bad "$name on $layer"
    }
    set place($name) [list $x $y]
}
# West order, north to south
proc span {names axis} {
    set values [lmap name $names { lindex $::place($name) $axis }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc bus {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
if {![llength $bad]} {
    set groups_west [list \
        "pass-through 575-288" [bus pt_in 575 288] \
        ingress [concat ing_valid ing_last [bus ing_data 255 0] ing_ready] \
        "clocks, resets and test" [concat core_clk lnk_clk scan_clk core_rst_n lnk_rst_n test_mode scan_en [bus scan_in 19 0] [bus scan_out 19 0]] \
        egress [concat egr_valid egr_last egr_resp [bus egr_mask 31 0] [bus egr_data 255 0] egr_ready] \
        "pass-through 287-0" [bus pt_in 287 0]]
    set above ""
    foreach {label names} $groups_west {
        lassign [span $names 1] low high
        if {$above ne "" && $high >= [lindex $above 1]} {
            lappend bad "west: $label is not south of [lindex $above 0]"
        }
        set above [list $label $low]
    }
    # Receive pins over the reorder cluster, plane 0 (2) west of plane 1 (3)
    foreach {west east} {0 1 2 3} {
        set receive_west [concat pl${west}_rx_early pl${west}_rx_valid pl${west}_rx_last [bus pl${west}_rx_data 255 0]]
        set receive_east [concat pl${east}_rx_early pl${east}_rx_valid pl${east}_rx_last [bus pl${east}_rx_data 255 0]]
        lassign [span $receive_west 0] low_west high_west
        lassign [span $receive_east 0] low_east high_east
        if {$high_west >= $low_east} {
            lappend bad "receive pins of plane $west are not west of plane $east"
        }
        if {[llength $memories] == 4 && ($low_west < $cluster_x0 - [dbu 2] || $high_east > $cluster_x1 + [dbu 5])} {
            lappend bad "receive pins of planes $west and $east leave the reorder cluster"
        }
    }
}
report [expr {![llength $bad]}] pins [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "$count pins on their edges and layers, in order"}]

# Pass-through stages: stage 1 in the port strip, in the half of its pins;
# stage 2 in columns just east of the second memory column, following the
# pt_in pins; stage 3 in a column just west of the group table, following the
# pt_out pins. For stages 2 and 3 each band (bits 575-288 and 287-0) keeps to
# the rows of its pins and runs north to south in their order. The windows
# are derived from the macros, rows and pins as the placement step does.
proc pin_y {port bit} {
    lindex $::place($port\[$bit\]) 1
}
proc band_rows {rows row_height port high low} {
    set pins {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins [pin_y $port $bit]
    }
    set y0 [expr {[tcl::mathfunc::min {*}$pins] - $row_height / 2}]
    set y1 [expr {[tcl::mathfunc::max {*}$pins] + $row_height / 2}]
    set band {}
    foreach entry $rows {
        set y [lindex $entry 0]
        set centre [expr {$y + $row_height / 2}]
        if {$centre >= $y0 && $centre <= $y1 && ($y >= [split_y $rows $row_height $port]) == ($high >= 288)} {
            lappend band $entry
        }
    }
    return $band
}
proc split_y {rows row_height port} {
    set middle [expr {([pin_y $port 288] + [pin_y $port 287]) / 2.0}]
    set origin [lindex $rows end 0]
    expr {$origin + round(($middle - $origin) / $row_height) * $row_height}
}
set bad {}
set detail ""
foreach inst [$block getInsts] {
    if {[regexp {^u_passthrough\.stage([123])\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
        dict set stage_flops($stage) $bit $inst
    }
}
foreach stage {1 2 3} {
    if {![info exists stage_flops($stage)] || [dict size $stage_flops($stage)] != 576} {
        lappend bad "stage $stage has [expr {[info exists stage_flops($stage)] ? [dict size $stage_flops($stage)] : 0}] flops, not 576"
    }
}
foreach port {pt_in pt_out} {
    for {set bit 0} {$bit < 576} {incr bit} {
        if {![info exists place($port\[$bit\])]} {
            lappend bad "$port\[$bit\] has no pin"
            break
        }
    }
}
if {[llength $memories] != 4 || [llength $groups] != 1} {
    lappend bad "no windows without the four reorder memories and the group table"
}
if {![llength $bad]} {
    set group_box [[lindex $groups 0] getBBox]
    set strip_x1 [$core xMin]
    set column_x0 [$core xMax]
    set column_x1 [$core xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $cluster_x0} {
            set strip_x1 [expr {max($strip_x1, [$box xMax])}]
        }
        if {[$box xMin] >= $cluster_x1 && [$box xMax] <= [$group_box xMin]} {
            set column_x0 [expr {min($column_x0, [$box xMin])}]
            set column_x1 [expr {max($column_x1, [$box xMax])}]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $column_x0 && [$box xMax] >= $column_x1} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    set row_height [[[lindex $rows 0 1] getBBox] dy]
    set flop_width [tcl::mathfunc::max {*}[lmap inst [concat [dict values $stage_flops(2)] [dict values $stage_flops(3)]] {
        [$inst getMaster] getWidth
    }]]

    # Stage 1: x in the port strip, y on its pins' side of the split
    set split [split_y $rows $row_height pt_in]
    dict for {bit inst} $stage_flops(1) {
        set box [$inst getBBox]
        set north [expr {$bit >= 288}]
        if {[$box xMin] < [$core xMin] || [$box xMax] > $strip_x1 ||
            ($north ? [$box yMin] < $split : [$box yMax] > $split)} {
            lappend bad "[$inst getName] at [um [$box xMin]] [um [$box yMin]] is outside the port strip or its half"
        }
    }
    set detail "stage 1 in the port strip to [um $strip_x1] um"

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
            set y0 [lindex $band($high) end 0]
            set y1 [expr {[lindex $band($high) 0 0] + $row_height}]
            set order {}
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend order [list $bit [pin_y $port $bit]]
            }
            set last ""
            foreach entry [lsort -integer -decreasing -index 1 $order] {
                set inst [dict get $stage_flops($stage) [lindex $entry 0]]
                set box [$inst getBBox]
                if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                    lappend bad "[$inst getName] at [um [$box xMin]] [um [$box yMin]] is outside its window x [um $x0]-[um $x1], y [um $y0]-[um $y1]"
                } elseif {$last ne "" && [$box yMin] > [lindex $last 1]} {
                    lappend bad "[$inst getName] is north of [lindex $last 0], whose $port pin is north of its own"
                }
                set last [list [$inst getName] [$box yMin]]
            }
        }
        append detail ", stage $stage in $columns column(s) at x [um $x0]-[um $x1] um following $port"
    }
}
report [expr {![llength $bad]}] pass-through [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "$detail, each band in its pins' rows and order"}]

# Scan chains: 20 chains from scan_in to scan_out, each in one clock domain,
# together holding every scan flop once; every scan enable fed from scan_en
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc clock_port {net {depth 0}} {
    if {[info exists ::clock_port($net)]} {
        return $::clock_port($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    if {$depth < 32} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set inputs [expr {[string match ICG* [[$inst getMaster] getName]] ? [list [$inst findITerm CLK]] : [$inst getITerms]}]
            foreach input $inputs {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set port [clock_port [$input getNet] [expr {$depth + 1}]]
                if {$port in {core_clk lnk_clk}} {
                    set found $port
                }
            }
        }
    }
    set ::clock_port($net) $found
}
# Scan inputs and scan_out ports reached from a net, through repeaters. On
# a routed layout the chain that passes the link reset register goes on
# through that reset's buffer tree, which repair makes more than eight
# levels deep.
proc scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_repeater $inst] && $depth < 32} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set bad {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
    set domain [expr {$chain < 16 ? "core_clk" : "lnk_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] drives nothing"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set ended 0
    while {[llength $loads] == 1 && [string match "scan_out*" [lindex $loads 0]] == 0} {
        set flop [lindex $loads 0]
        set name [$flop getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend bad "chain $chain meets $name twice or it is no scan flop"
            break
        }
        dict set scan_flops $name 1
        incr length
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock ne $domain} {
            lappend bad "chain $chain ($domain) holds $name on $clock"
            break
        }
        set net [[$flop findITerm QN] getNet]
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    }
    if {$loads eq [list "scan_out\[$chain\]"]} {
        set ended 1
    }
    if {!$ended} {
        lappend bad "chain $chain does not end at scan_out\[$chain\] (after $length flops: $loads)"
    }
    lappend lengths $length
}
set missed [llength [dict filter $scan_flops value 0]]
if {$missed} {
    lappend bad "$missed scan flops are in no chain"
}
set unscanned 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr unscanned
    }
}
if {$unscanned} {
    lappend bad "$unscanned flops are no scan flops"
}
set enables 0
foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SE] getNet]
    set depth 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $depth < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
                set driver [[$iterm getInst] findITerm A]
            }
        }
        set net [expr {$driver eq "" ? "NULL" : [$driver getNet]}]
        incr depth
    }
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        incr enables
    }
}
if {$enables} {
    lappend bad "$enables scan enables are not fed from scan_en"
}
set detail "20 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $scan_flops] scan flops"
report [expr {![llength $bad]}] chains [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : $detail}]

# Routing layers: signals from M1 up to M7 at most, the grid and pins no higher
set bad {}
set top [[$tech findLayer [dict get $config MAX_ROUTING_LAYER]] getRoutingLevel]
set bottom [[$tech findLayer [dict get $config MIN_ROUTING_LAYER]] getRoutingLevel]
if {$top > 7} {
    lappend bad "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER]"
}
if {$bottom < 1 || $bottom > $top} {
    lappend bad "MIN_ROUTING_LAYER is [dict get $config MIN_ROUTING_LAYER]"
}
set supply_pins 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > 7} {
                lappend bad "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} {
                lappend bad "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] eq "M7"} {
                incr supply_pins
            }
        }
    }
}
if {!$supply_pins} {
    lappend bad "no supply pins on M7"
}
report [expr {![llength $bad]}] layers [expr {[llength $bad] ? [join [lrange [lsort -unique $bad] 0 5] "; "] : "signals [dict get $config MIN_ROUTING_LAYER]-[dict get $config MAX_ROUTING_LAYER], grid and pins up to M7, $supply_pins supply pin shapes on M7"}]

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS"
exit 0
