# Clock of the first SRAM by name changed, for the clock report cases
#
#   MRU_DB=in.odb MRU_OUT=out.odb MRU_SRAM_CLOCK=local|delayed openroad -exit clock_report_sram_move.tcl

read_db $::env(MRU_DB)
set block [ord::get_db_block]
set target $::env(MRU_SRAM_CLOCK)

# Nearest clock gate upstream, through buffers and inverters
proc nearest_gate {net} {
    while {$net ne "NULL"} {
        set output ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            return ""
        }
        set inst [$output getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# SRAMs and local gates
set srams {}
set local_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams [$inst getName]
    } elseif {[string match ICG* [$master getName]] && ![string match *u_clocks?u_gate_* [$inst getName]]} {
        lappend local_gates [$inst getName]
    }
}
if {![llength $srams]} {
    error "sram move: no SRAM in the layout"
}
set sram [lindex [lsort $srams] 0]
set pin [[$block findInst $sram] findITerm clk]
set regional [nearest_gate [$pin getNet]]
if {![string match *u_clocks?u_gate_* $regional]} {
    error "sram move: $sram/clk is not behind a regional gate"
}

# Clock nets after the tree are kept from edits, so the SRAM's net is
# released first.
set old_net [$pin getNet]
$old_net setDoNotTouch 0

switch $target {
    local {
        # First local gate under the SRAM's own regional gate
        set gate ""
        foreach name [lsort $local_gates] {
            if {[nearest_gate [[[$block findInst $name] findITerm CLK] getNet]] eq $regional} {
                set gate $name
                break
            }
        }
        if {$gate eq ""} {
            error "sram move: no local gate under $regional"
        }
        set net [[[$block findInst $gate] findITerm GCLK] getNet]
        $net setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        puts "sram move: $sram/clk clocked from $gate"
    }
    delayed {
        # The buffers sit on the clock pin, so placement estimates put no
        # wire between them.
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set length 6
        set box [$pin getBBox]
        $pin disconnect
        set net $old_net
        for {set index 0} {$index < $length} {incr index} {
            set buffer [odb::dbInst_create $block $master sram_delay_$index]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block sram_delay_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
        }
        $pin connect $net
        puts "sram move: $length buffers in front of $sram/clk, on $regional's branch"
    }
    default {
        error "sram move: MRU_SRAM_CLOCK is $target, not local or delayed"
    }
}

write_db $::env(MRU_OUT)
