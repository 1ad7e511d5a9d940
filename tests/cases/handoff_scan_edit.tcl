# Copy of the hand-off database as a DEF with one scan chain spoiled
# (MRU_EDIT): a NAND2 before a flop's scan input (nand), a flop's scan input
# on the net of an earlier one in its chain (fork), or a scan input left
# open (break)
read_db $::env(MRU_ODB)
set block [ord::get_db_block]
set edit $::env(MRU_EDIT)

# A flop whose scan input comes straight from the QN of another, and the
# next two flops of its chain
proc next_flop {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set second [next_flop $inst]
    if {$second eq "NULL"} continue
    set third [next_flop $second]
    if {$third ne "NULL"} break
}
set net [[$second findITerm SI] getNet]
puts "scan edit $edit at [$second getName] after [$inst getName]"

if {$edit eq "nand"} {
    set master [[ord::get_db] findMaster NAND2xp33_ASAP7_75t_R]
    set nand [odb::dbInst_create $block $master scan_case_nand]
    set output [odb::dbNet_create $block scan_case_net]
    [$second findITerm SI] disconnect
    [$nand findITerm A] connect $net
    [$nand findITerm B] connect $net
    [$nand findITerm Y] connect $output
    [$second findITerm SI] connect $output
} elseif {$edit eq "fork"} {
    [$third findITerm SI] disconnect
    [$third findITerm SI] connect $net
} elseif {$edit eq "break"} {
    [$second findITerm SI] disconnect
} else {
    puts "MRU_EDIT is nand, fork or break, not $edit"
    exit 1
}
write_def $::env(MRU_OUT)
