# Placed DEF with the stage 2 flop of pass-through bit 400 moved 20 um east,
# out of its column; the floorplan check must fail the pass-through windows.
# Run by tclsh with the placed DEF and the DEF to write.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "bad case: $source has no units"
}
if {![regexp {\n(\s*- u_passthrough\.stage2\\\[400\\\]\S* \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)} $text line head x y]} {
    error "bad case: $source has no placed stage 2 flop for bit 400"
}
set text [string map [list $line "\n$head[expr {$x + 20 * $units}] $y"] $text]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "bad case: u_passthrough.stage2\[400\] moved from x $x to [expr {$x + 20 * $units}]"
