# Scan chains of mru, stitched by place after global placement

set block [ord::get_db_block]

# Sixteen core_clk chains (scan_in and scan_out 15:0) and four lnk_clk chains
# (19:16). A chain keeps to one clock domain and, on core_clk, to one regional
# gate or the ungated branch, so shift needs no lockup latch. SDFH has only
# QN, so each flop passes the scan data on inverted.

# Clock port and regional gate behind a clock net, traced back through
# buffers, gates and the test mux
proc clock_root {net {depth 0}} {
    if {[info exists ::clock_root($net)]} {
        return $::clock_root($net)
    }
    set domain ""
    set gate ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    if {$depth < 32} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            # A local gate under a regional gate counts as that region
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lassign [clock_root [[$inst findITerm CLK] getNet] [expr {$depth + 1}]] domain gate
                if {$gate eq ""} {
                    set gate [$inst getName]
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lassign [clock_root [$input getNet] [expr {$depth + 1}]] found found_gate
                if {$found in {core_clk lnk_clk}} {
                    set domain $found
                    set gate $found_gate
                }
            }
        }
    }
    set ::clock_root($net) [list $domain $gate]
    return $::clock_root($net)
}

# Scan pins by region, fixed as release 1.3 had them, so that a region's
# chains keep their pins from one layout to the next
set chain_pins {
    core_clk {south {0 1 9} spray {2 3 5 7 10 11} release {4 8} ungated {6 12} north {13 14 15}}
    lnk_clk {ungated {16 17 18 19}}
}

# Orders flops into chains: bands from north to south of equal count, each
# run east along its upper half and back west along its lower half, so that
# both ends of a chain lie at its west end, nearest the scan pins
proc order_chains {flops chains} {
    set placed {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set count [llength $placed]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set east [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        lappend ordered [lmap entry [concat $east $west] { lindex $entry 0 }]
    }
    return $ordered
}

# Net that a flop's QN drives, made if the flop's output is unread
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The scan flops by domain and region
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] domain gate
    if {$domain ni {core_clk lnk_clk}} {
        error "scan stitch: [$inst getName] is clocked from neither core_clk nor lnk_clk"
    }
    set region [expr {[regexp {u_gate_([a-z]+)} $gate -> name] ? $name : "ungated"}]
    lappend flops_of($domain,$region) $inst
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach domain {core_clk lnk_clk} {
    set found [lsort [lmap key [array names flops_of $domain,*] { lindex [split $key ,] 1 }]]
    if {$found ne [lsort [dict keys [dict get $chain_pins $domain]]]} {
        error "scan stitch: $domain has flops in regions $found, the scan pins serve [dict keys [dict get $chain_pins $domain]]"
    }

    # A region's chains, north to south by their first flop, take its pins
    # from the highest down
    set chains {}
    dict for {region pins} [dict get $chain_pins $domain] {
        set ordered {}
        foreach chain [order_chains $flops_of($domain,$region) [llength $pins]] {
            set head [[lindex $chain 0] getBBox]
            lappend ordered [list [$head yMin] $chain]
        }
        foreach entry [lsort -integer -decreasing -index 0 $ordered] index [lsort -integer -decreasing $pins] {
            lappend chains [list $index $region [lindex $entry 1]]
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 $chains] {
        lassign $entry index region chain

        # Head: scan_in, or the port buffer behind it
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $port connect $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm Y] getNet]
            }
        }

        # Each flop's scan input from the one before
        foreach flop $chain {
            [$flop findITerm SI] connect $net
            set net [output_net $flop]
        }

        # Tail: scan_out, through its port buffer if it has one, in place of the tie cell
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        set end $port
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set end [[$iterm getInst] findITerm A]
                    set old [$end getNet]
                }
            }
        }
        if {$old ne "NULL"} {
            $end disconnect
            if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
                set tie [[lindex [$old getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old
            } elseif {[$block findBTerm [$old getName]] ne "NULL"} {
                # The tie net keeps other loads. Named after the port, it would
                # be that port again in a written netlist, with two drivers.
                $old rename "scan_tie_$index"
            }
        }
        $end connect $net

        puts [format "Scan chain %2d: %-8s %-8s %5d flops" $index $domain $region [llength $chain]]
        set position 0
        foreach flop $chain {
            puts $record "$index\t$domain\t$region\t$position\t[$flop getName]"
            incr position
        }
    }
}
close $record
