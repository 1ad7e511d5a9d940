# Bad input for the ECO capacity check (tests/cases/eco_capacity_filled.mk):
# one VSS shape on M6 over the whole east memory column, 2 um wider on
# either side

source [file join [file dirname [info script]] .. .. eco shapes.tcl]

foreach lef $::env(MRU_LEFS) {
    read_lef $lef
}
read_def $::env(MRU_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [east_column $block fakeram7_256x256] - x0 y0 x1 y1
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] [expr {$x0 - 2 * $dbu}] $y0 [expr {$x1 + 2 * $dbu}] $y1 NONE
puts "Case: VSS on M6 over x [expr {$x0 / $dbu - 2}] to [expr {$x1 / $dbu + 2}] um, y [expr {$y0 / $dbu}] to [expr {$y1 / $dbu}] um"

write_def $::env(MRU_OUT)
