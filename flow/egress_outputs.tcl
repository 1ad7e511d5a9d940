# Egress data outputs after global placement: the register's output inverter beside its flop, the port buffer at its pin

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# With the egress register held level with its pins, global placement still
# drew each output inverter and port buffer towards the register's load
# multiplexer beside the skid, up to 18 um north of the pin, and the wires
# between them crossed the west memory column bunched at y 62 to 67 um (88%
# of the free M6 tracks). Each goes back level with its own pin here, and
# legalization takes it to the nearest free site.
proc egress_output_move {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set moved 0
for {set bit 0} {$bit < 256} {incr bit} {
    set bterm [$block findBTerm "egr_data\[$bit\]"]
    set pin_box [$bterm getBBox]
    set net [$bterm getNet]
    set repeaters {}
    set chain {}
    set flop NULL
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        lappend chain "[$driver getName] ([[$driver getMaster] getName])"
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set flop $driver
            break
        }
        lappend repeaters $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$flop eq "NULL" || ![string match {u_egress.egr_data*} [$flop getName]] || ![llength $repeaters]} {
        error "egress outputs: egr_data\[$bit\] is not driven from its register through buffers or inverters (drivers from the pin: [join $chain {, }])"
    }

    # The port buffer first, then from the pin side back to the flop
    set flop_box [$flop getBBox]
    set y [expr {[$pin_box yCenter] - [$flop_box dy] / 2}]
    egress_output_move [lindex $repeaters 0] [expr {[$pin_box xMax] + 1.0 * $dbu}] $y
    foreach repeater [lrange $repeaters 1 end] {
        egress_output_move $repeater [expr {[$flop_box xMax] + 0.5 * $dbu}] [$flop_box yMin]
    }
    incr moved [llength $repeaters]
}
puts "Egress outputs: $moved buffers and inverters level with their pins"
