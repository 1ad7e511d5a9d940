# Scan chains stitched again along the clock tree, before hold repair
#
# Placement stitched the chains in bands by place. Here each region (clock
# domain and regional gate, or the ungated branch) keeps its chains, their
# scan pins and their lengths, but the flops follow the leaf nets of the
# tree: the flops of one leaf net follow each other, from the latest clock
# arrival to the earliest, so that a capturing flop is clocked no later
# than the flop that launches to it.

set block [ord::get_db_block]

# Next element of a chain from a net: the one scan input or chain end that
# the net reaches, through buffers that placement's repair may have put in
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend loads [list si $iterm]
        } elseif {[string match BUF* $master]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list end $bterm]
        }
    }
    return $loads
}

# Region of a clock net, traced up through buffers and local gates to a
# regional gate or a clock mux
proc clock_region {net} {
    if {[info exists ::clock_region($net)]} {
        return $::clock_region($net)
    }
    set region ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *u_core_mux* $name]} {
            set region core_clk/ungated
        } elseif {[string match *u_lnk_mux* $name]} {
            set region lnk_clk/ungated
        } elseif {[string match ICG* $master] && [regexp {u_clocks.u_gate_([a-z]+)} $name -> gate]} {
            set region core_clk/$gate
        } elseif {[string match ICG* $master]} {
            set region [clock_region [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set region [clock_region [[$inst findITerm A] getNet]]
        }
    }
    if {$region eq ""} {
        error "scan restitch: no clock region above [$net getName]"
    }
    set ::clock_region($net) $region
    return $region
}

# Chains as placement stitched them
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set flops {}
    set head ""
    set net [$bterm getNet]
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "scan restitch: chain $index reaches [llength $loads] scan inputs or ends from [$net getName]"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "end"} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                error "scan restitch: chain $index ends at [$load getName]"
            }
            break
        }
        if {$head eq ""} {
            set head [$load getNet]
        }
        set flop [$load getInst]
        lappend flops $flop
        if {[llength $flops] > 5000} {
            error "scan restitch: chain $index does not end"
        }
        set net [[$flop findITerm QN] getNet]
    }
    # The tail is the input of a port buffer that drives scan_out alone.
    # Where placement's repair left a buffer that drives logic as well, or
    # scan_out hangs on a flop's output net, the port itself moves.
    set out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out getNet]
    set end $out
    set loads 0
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$port_buffer ne "" && $loads == 0 && [string match BUF* [[$port_buffer getMaster] getName]]} {
        set end [$port_buffer findITerm A]
    }
    set regions [lsort -unique [lmap flop $flops { clock_region [[$flop findITerm CLK] getNet] }]]
    if {[llength $regions] != 1} {
        error "scan restitch: chain $index spans regions $regions"
    }
    set box [[lindex $flops 0] getBBox]
    lappend chains [list $index [lindex $regions 0] $head $end $flops [$box yMin]]
    lappend chains_of([lindex $regions 0]) [lindex $chains end]
}
if {[llength $chains] != 20} {
    error "scan restitch: found [llength $chains] chains, not 20"
}

# Each flop's scan input leaves its old net, and so does each chain end. A
# net that keeps logic after losing its port must not keep the port's name,
# or a written netlist would make it that port again.
foreach chain $chains {
    foreach flop [lindex $chain 4] {
        [$flop findITerm SI] disconnect
    }
    set end [lindex $chain 3]
    set old [$end getNet]
    $end disconnect
    if {[$old getName] eq "scan_out\[[lindex $chain 0]\]"} {
        $old rename "scan_tail_[lindex $chain 0]"
    }
}

# New order within each region
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set within 0
set across 0
foreach region [lsort [array names chains_of]] {
    set old [lsort -integer -decreasing -index 5 $chains_of($region)]
    set lengths [lmap chain $old { llength [lindex $chain 4] }]

    # Leaf groups, each with its flops from the latest arrival down
    array unset group
    foreach chain $old {
        foreach flop [lindex $chain 4] {
            lappend group([[$flop findITerm CLK] getNet]) $flop
        }
    }
    set groups {}
    foreach net [array names group] {
        set sum_x 0
        set sum_y 0
        set timed {}
        foreach flop $group($net) {
            lassign [[$flop findITerm CLK] getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            lappend timed [list $flop [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]]
        }
        set count [llength $group($net)]
        set ordered [lmap entry [lsort -real -decreasing -index 1 $timed] { lindex $entry 0 }]
        lappend groups [list $ordered [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Bands from north to south by the groups' centroids, cut at the old
    # chain lengths; a group at a cut is split in two
    set sequence {}
    foreach entry [lsort -integer -decreasing -index 2 $groups] {
        lassign $entry ordered x y
        foreach flop $ordered {
            lappend sequence [list $flop $x $y]
        }
    }
    set start 0
    foreach chain $old length $lengths {
        set band [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length

        # Groups of the band east along its northern half and back west along
        # its southern half, so that both chain ends lie near the scan pins
        set parts {}
        foreach item $band {
            lassign $item flop x y
            dict lappend parts "$x,$y" $flop
        }
        set keys [lsort -integer -decreasing -index 1 [lmap key [dict keys $parts] { split $key , }]]
        set half [expr {([llength $keys] + 1) / 2}]
        set east [lsort -integer -increasing -index 0 [lrange $keys 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 0 [lrange $keys $half end]]
        set flops {}
        foreach key [concat $east $west] {
            lappend flops {*}[dict get $parts [join $key ,]]
        }

        # Stitch: head net, each flop's inverted output, then the chain end
        lassign $chain index - head end
        set net $head
        set previous ""
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            if {$previous ne ""} {
                if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
                    incr within
                } else {
                    incr across
                }
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
            set previous $flop
        }
        $end connect $net
        lassign [split $region /] domain gate
        set position 0
        foreach flop $flops {
            puts $record "$index\t$domain\t$gate\t$position\t[$flop getName]"
            incr position
        }
        puts [format "Scan restitch: chain %2d %-8s %-8s %5d flops in %d leaf groups" $index $domain $gate \
            [llength $flops] [llength $keys]]
    }
}
close $record

# Buffers that placement put on a scan-only net may now drive nothing
set dropped 0
set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            [$inst findITerm A] disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr dropped
            incr unloaded
        }
    }
}

puts "Scan restitch: $within scan inputs from the same leaf net, $across from another or the scan pin; $dropped buffers left without loads removed"
