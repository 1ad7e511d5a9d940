# Scan swap after the floorplan: DFFHQN to SDFH of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# swapMaster refuses a master with more pins, so each flop is made anew under
# its own name. Its scan input waits for the stitching after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"
