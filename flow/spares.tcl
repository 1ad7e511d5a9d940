# Spare cells after global placement, for metal-only changes later

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Keep-outs: the macros with their halos, and the pass-through stages. Stage
# 1 stands in the port strip and stages 2 and 3 in columns, each over the full
# height of the core, so a stage keeps out the x range of its flops.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        error "spares: no flops of pass-through stage $stage"
    }
    lappend keepouts [list $stage_x0($stage) [$core yMin] $stage_x1($stage) [$core yMax]]
    puts [format "Spares: pass-through stage %d keeps out x %.2f to %.2f um" $stage \
        [expr {double($stage_x0($stage)) / $dbu}] [expr {double($stage_x1($stage)) / $dbu}]]
}

# A cluster needs about 7 x 2 um; the margin keeps its cells clear of the
# keep-outs after legalization
set cluster_half_width [microns 6.0]
set cluster_half_height [microns 2.5]
proc cluster_free {x y} {
    upvar keepouts keepouts cluster_half_width half_width cluster_half_height half_height core core
    if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax] ||
        $y - $half_height < [$core yMin] || $y + $half_height > [$core yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
            return 0
        }
    }
    return 1
}

# Cluster points: a base grid over the whole core, and one more cluster in
# each tile between base points where the sprayer, the release stage and the
# configuration unit own a quarter or more of the flops, or forty of them, at
# the centroid of their flops. Only registers keep their module's name after
# synthesis. By share alone, the configuration unit's request registers,
# which placement put among the sprayer's datapath east of the east memory
# column, had no cluster within 20 um.
set pitch_x [microns 27.0]
set pitch_y [microns 28.0]
set columns [expr {([$core dx]) / $pitch_x}]
set rows [expr {([$core dy]) / $pitch_y}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch_y) / 2}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$origin_x + $column * $pitch_x}] [expr {$origin_y + $row * $pitch_y}] base]
    }
}

set control_share 0.25
set control_count 40
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set key [expr {int(floor(double($x - $origin_x) / $pitch_x))}],[expr {int(floor(double($y - $origin_y) / $pitch_y))}]
    dict incr flops_in $key
    if {[regexp {^u_(sprayer|release|config)\.} [$inst getName]]} {
        dict incr control_in $key
        dict lappend control_x $key $x
        dict lappend control_y $key $y
    }
}
foreach key [lsort [dict keys $flops_in]] {
    set flops [dict get $flops_in $key]
    set control [expr {[dict exists $control_in $key] ? [dict get $control_in $key] : 0}]
    if {$control < $control_share * $flops && $control < $control_count} continue
    set x [expr {[tcl::mathop::+ {*}[dict get $control_x $key]] / $control}]
    set y [expr {[tcl::mathop::+ {*}[dict get $control_y $key]] / $control}]
    lappend points [list $x $y [format "control logic, %.0f%% of the flops" [expr {100.0 * $control / $flops}]]]
}

# Clock branches and their leaves. The ungated branch is the core_clk root
# net at the regional gates' clock pins; each regional branch is a gate's
# output net, whose leaves include the flops behind its local gates.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {u_clocks\.u_gate_([a-z]+)\.u_icg} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
if {[dict size $gates] != 4} {
    error "spares: expected 4 regional gates, found [dict size $gates]"
}
set root_net [[[lindex [dict values $gates] 0] findITerm CLK] getNet]
dict set branches ungated $root_net
dict for {region gate} $gates {
    dict set branches $region [[$gate findITerm GCLK] getNet]
}

proc leaf_points {net {depth 0}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend points [$inst getLocation]
        } elseif {[string match ICG* $master] && ![string match *u_clocks.u_gate_* [$inst getName]] && $depth < 4} {
            lappend points {*}[leaf_points [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
        }
    }
    return $points
}
dict for {branch net} $branches {
    set leaves($branch) [leaf_points $net]
    puts "Spares: branch $branch has [llength $leaves($branch)] flops"
}

# A cluster takes a spare flop for each branch with at least this many flops
# within its window, which reaches half a base pitch each way
set window_x [expr {$pitch_x / 2}]
set window_y [expr {$pitch_y / 2}]
set min_leaves 8

# The mix of a cluster: two inputs per term on the complex gates, and a
# strong buffer for a wire across a memory column. With only two-drive
# buffers, a 70 to 110 um crossing of the east column ended at 0.16 to
# 0.29 ns of slew at the slow corner, against 0.15 ns allowed.
set gate_mix {
    inv   INVx2_ASAP7_75t_R   1
    buf   BUFx2_ASAP7_75t_R   2
    buf6  BUFx6f_ASAP7_75t_R  1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    and2  AND2x2_ASAP7_75t_R  1
    or2   OR2x2_ASAP7_75t_R   2
    ao22  AO22x1_ASAP7_75t_R  1
    oa22  OA22x2_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R  1
    tiehi TIEHIx1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# Cells of a cluster go in rows of about 6 um around its point, and the
# legalizer takes them to the nearest free sites
proc place_spare {inst x y} {
    upvar slot slot row_height row_height
    set column [expr {$slot % 4}]
    set row [expr {$slot / 4}]
    $inst setLocation [expr {$x + ($column - 2) * [microns 1.5]}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr slot
}

set cluster 0
set spare_cells 0
set spare_flops 0
foreach point $points {
    lassign $point x y kind
    if {![cluster_free $x $y]} continue
    set name [format spare_%02d $cluster]
    set slot 0

    # Tie-low cell whose net holds every input of the cluster
    set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
    place_spare $tie $x $y
    set tie_net [odb::dbNet_create $block ${name}_tie]
    [$tie findITerm L] connect $tie_net
    incr spare_cells

    foreach {type cell count} $gate_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_${type}_$index]
            place_spare $inst $x $y
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            incr spare_cells
        }
    }

    # Spare flops on the branches that clock flops here. Data is tied low,
    # and the scan stitch puts each flop in its branch's chain.
    dict for {branch net} $branches {
        set near 0
        foreach leaf $leaves($branch) {
            lassign $leaf leaf_x leaf_y
            if {abs($leaf_x - $x) <= $window_x && abs($leaf_y - $y) <= $window_y} {
                incr near
            }
        }
        if {$near < $min_leaves} continue
        set flop [odb::dbInst_create $block $flop_master ${name}_flop_$branch]
        place_spare $flop $x $y
        [$flop findITerm CLK] connect $net
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $scan_en
        incr spare_cells
        incr spare_flops
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    puts [format "Spares: cluster %s at %.2f %.2f um (%s), %d cells" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $slot]
    incr cluster
}
puts "Spares: $spare_cells cells in $cluster clusters, $spare_flops of them flops"

# Supplies of the new cells
global_connect

# Patch points, marked again after the spares went in
source [file join [file dirname [info script]] patch_points.tcl]
