# laypnr script: netlist of a placed database for eqcheck, without the scan outputs

read_db $::env(EQCHECK_ODB)
set block [ord::get_db_block]

# A flop whose scan input is open means the chains were never stitched, and
# the check would then prove a layout that test cannot use.
set open_scan_inputs 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        incr open_scan_inputs
    }
}
if {$open_scan_inputs > 0} {
    error "eqcheck netlist: $open_scan_inputs scan flops have an open SI pin"
}

# Scan outputs off, in this copy only
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "eqcheck netlist: no scan_out port found"
}
puts "eqcheck netlist: $removed scan_out ports taken off"

# A bad case's edit, for the check that must fail
if {[info exists ::env(EQCHECK_EDIT)] && $::env(EQCHECK_EDIT) ne ""} {
    source $::env(EQCHECK_EDIT)
}

# Taps, fillers and decaps have only supply pins and no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(EQCHECK_NETLIST)
