# Equivalence bad case: the buffer that drives the first output port becomes
# an inverter (or the inverter a buffer), on a design loaded from .odb

# Every output of mru comes from a register, so a change in logic also changes
# a register and the check may end with no answer rather than a difference.
# A port driver's polarity is wrong in the same cycle and leaves the registers
# as they were, so the check must report a difference.
set block [ord::get_db_block]
set changed ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)(x[0-9a-z]+)(_.*)$} $name -> function drive suffix]} continue
        set other [expr {$function eq "BUF" ? "INV" : "BUF"}]

        # Same drive where the kit has it, else the smallest
        set master [[ord::get_db] findMaster $other$drive$suffix]
        if {$master eq "NULL"} {
            set names {}
            foreach lib [[ord::get_db] getLibs] {
                foreach candidate [$lib getMasters] {
                    if {[regexp "^${other}x\[0-9\]+${suffix}\$" [$candidate getName]]} {
                        lappend names [$candidate getName]
                    }
                }
            }
            if {[llength $names] == 0} continue
            set master [[ord::get_db] findMaster [lindex [lsort -dictionary $names] 0]]
        }
        $inst swapMaster $master
        set changed "[$inst getName] $name -> [$master getName], driving [$bterm getName]"
        break
    }
    if {$changed ne ""} break
}
if {$changed eq ""} {
    error "bad case: no output port is driven by a buffer or an inverter"
}
puts "bad case: $changed"
