# Macros of mru, their halos and the blockage between stacked memories

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[lindex [$block getRows] 0] getSpacing]
set m4_pitch [[$tech findLayer M4] getPitchY]
set m4_offset [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Every SRAM has its pins on M4 along one vertical edge (west in R0), so the
# orientation turns them towards their logic. The macro goes to x y on the
# site grid, then down (or up) by less than one M4 pitch, so that its pins sit
# on M4 tracks and it stays inside the core.
proc place_sram {inst x y orient {direction down}} {
    upvar core_x0 core_x0 site_width site_width m4_pitch m4_pitch m4_offset m4_offset
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set pin_y [[$iterm getBBox] yCenter]
    set off [expr {($pin_y - $m4_offset) % $m4_pitch}]
    if {$direction eq "down"} {
        set y [expr {$y - $off}]
    } else {
        set y [expr {$y + ($m4_pitch - $off) % $m4_pitch}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Halo of a macro: 5 um on its pin side, where the SRAM pins need wiring
# room and their hold buffers stand just outside, and 2 um elsewhere. The
# rows are cut back to the halo here (the tapcell step cuts only a uniform
# 2 um), and a placement blockage over it keeps global placement out too.
proc halo {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    set x0 [expr {max([$core xMin], [$box xMin] - ($pins_west ? 5 : 2) * $dbu)}]
    set x1 [expr {min([$core xMax], [$box xMax] + ($pins_west ? 2 : 5) * $dbu)}]
    set y0 [expr {max([$core yMin], [$box yMin] - 2 * $dbu)}]
    set y1 [expr {min([$core yMax], [$box yMax] + 2 * $dbu)}]
    create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] -inst [$inst getName]

    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set origin_x [$row_box xMin]
        set sites_west [expr {($x0 - $origin_x) / $step}]
        set start_east [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        set sites_east [expr {([$row_box xMax] - $start_east) / $step}]
        set orient [$row getOrient]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        if {$sites_west > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $y $orient HORIZONTAL $sites_west $step
        }
        if {$sites_east > 0} {
            odb::dbRow_create $block ${name}_e $site $start_east $y $orient HORIZONTAL $sites_east $step
        }
    }
}

proc plane_of {inst} {
    regexp {u_reorder(\d)} [$inst getName] -> plane
    return $plane
}

# The SRAMs by kind
set reorder_memories {}
set queue_tables {}
set group_tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend reorder_memories $inst }
        fakeram_32x46 { lappend queue_tables $inst }
        fakeram7_2048x39 { lappend group_tables $inst }
    }
}
if {[llength $reorder_memories] != 4 || [llength $queue_tables] != 4 || [llength $group_tables] != 1} {
    error "floorplan: expected 4 reorder memories, 4 queue tables and 1 group table"
}

# Reorder cluster, 14 um from the west core edge: two columns of memories
# facing a channel. Memories 0 and 1 are flush with the north core edge, 2
# and 3 with the south edge, all with their pins towards the channel.
#
# The channel holds the receive ports, the reorder units, the release stage
# and the egress skid, about half of the cell area, so it is 100 um wide and
# the die centre, where the clock gates stand, falls inside it. A narrower
# channel pushed that logic east of the cluster, and every write, read and
# port bus then crossed a memory column, where only M6 runs west to east.
set cluster_x [expr {$core_x0 + [microns 14.0]}]
set channel [microns 100.0]
set memory [[lindex $reorder_memories 0] getMaster]
set memory_width [$memory getWidth]
set memory_height [$memory getHeight]
set west_x $cluster_x
set east_x [expr {$cluster_x + $memory_width + $channel}]
set north_y [expr {$core_y1 - $memory_height}]
set south_y $core_y0
foreach inst $reorder_memories {
    switch [plane_of $inst] {
        0 { place_sram $inst $west_x $north_y MY down }
        1 { place_sram $inst $east_x $north_y R0 down }
        2 { place_sram $inst $west_x $south_y R180 up }
        3 { place_sram $inst $east_x $south_y MX up }
    }
    set memory_of([plane_of $inst]) $inst
}

# Gap between stacked memories: at least 1 um, and no cell in it
foreach {north south} {0 2 1 3} {
    set top [[$memory_of($north) getBBox] yMin]
    set bottom [[$memory_of($south) getBBox] yMax]
    if {$top - $bottom < [microns 1.0]} {
        error "floorplan: the gap between reorder memories $north and $south is under 1 um"
    }
    set box [$memory_of($north) getBBox]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double($top) / $dbu}]]
}

# Queue tables in the channel, beside their memories' pin-side halos at half
# the memory height, pins facing the middle of the channel
set pin_halo [microns 5.0]
foreach inst $queue_tables {
    set plane [plane_of $inst]
    set box [$memory_of($plane) getBBox]
    set table [$inst getMaster]
    set y [expr {([$box yMin] + [$box yMax] - [$table getHeight]) / 2}]
    switch $plane {
        0 { place_sram $inst [expr {[$box xMax] + $pin_halo}] $y MY down }
        1 { place_sram $inst [expr {[$box xMin] - $pin_halo - [$table getWidth]}] $y R0 down }
        2 { place_sram $inst [expr {[$box xMax] + $pin_halo}] $y R180 up }
        3 { place_sram $inst [expr {[$box xMin] - $pin_halo - [$table getWidth]}] $y MX up }
    }
}

# Group table at the east core edge, pins facing west
set group [lindex $group_tables 0]
set master [$group getMaster]
set x [expr {$core_x1 - [$master getWidth]}]
set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
set y [expr {($core_y0 + $core_y1 - [$master getHeight]) / 2}]
place_sram $group $x $y R0 down

# Halos
foreach inst [concat $reorder_memories $queue_tables $group_tables] {
    halo $inst
}
