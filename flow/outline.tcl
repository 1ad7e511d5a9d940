# Die and core of mru from the netlist's area, set before the flow makes the floorplan

# Fill of the core by cells and macros; die width over height
set utilization 0.52
set aspect 1.6

# The two reorder memories of a column, stacked with 1 um between them, need
# 169.2 um (627 rows). A smaller netlist leaves the core at that height and
# under 52%, and the shortfall is reported; the core is never padded.
set least_core_height 169.2

# Core to die edge
set margin 1.08

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Die height H from (aspect * H - 2 margin) * (H - 2 margin) = core area
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6))}]
set least_rows [expr {int(ceil($least_core_height / $row_height - 1e-6))}]
if {$rows < $least_rows} {
    puts "Outline: 52% utilization gives $rows rows, and the stacked memories need $least_rows"
    set rows $least_rows
}

# Whole rows and sites
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set fill [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $rows $fill $die_width $die_height]
