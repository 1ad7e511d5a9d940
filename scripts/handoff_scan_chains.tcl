# Scan chains of a mru layout, traced from scan_out back to scan_in in the database

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $default
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set db_file [setting MRU_DB]
set output [setting MRU_OUT]
set chain_count 20

if {![file exists $db_file]} {
    puts "FAIL scan chains: no layout at $db_file"
    exit 1
}
if {[file extension $db_file] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set problems {}
proc problem {text} {
    lappend ::problems $text
}

# Cells that a chain may pass: hold buffers are buffers by master and count
# as such
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[string match SDFH* $master]} {
        return flop
    }
    return other
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return none
}

# Scan inputs and chain ends that a net reaches through buffers and
# inverters. More than one is a fork.
proc chain_loads {net {depth 0}} {
    set loads {}
    if {$depth > 64} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads "[$inst getName]/SI"
        } elseif {$kind in {buffer inverter}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# Clock domain and region of a flop: its clock net traced up through
# buffers, inverters and local gates to a regional gate or a clock mux
proc clock_region {net {depth 0}} {
    if {[info exists ::clock_region($net)]} {
        return $::clock_region($net)
    }
    set region {}
    lassign [driver_of $net] what iterm
    if {$what eq "cell" && $depth < 64} {
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *u_core_mux* $name]} {
            set region {core_clk ungated}
        } elseif {[string match *u_lnk_mux* $name]} {
            set region {lnk_clk ungated}
        } elseif {[string match ICG* $master] && [regexp {u_clocks\.u_gate_([a-z]+)} $name -> gate]} {
            set region [list core_clk $gate]
        } elseif {[string match ICG* $master]} {
            set region [clock_region [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set region [clock_region [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    set ::clock_region($net) $region
    return $region
}

# Each chain from its scan_out back to scan_in. Elements are listed from
# scan_in on: {flop INST} for a scan flop, {inverter INST} for an inverting
# cell between flops, and the nets that carry the chain.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
        problem "chain $chain: no port scan_in\[$chain\] or scan_out\[$chain\]"
        continue
    }
    set net [$out getNet]
    set elements {}
    set nets {}
    set ok 1
    while 1 {
        if {$net eq "NULL"} {
            problem "chain $chain breaks: [expr {[llength $elements] ? "the scan input of [lindex $elements 0 1]" : "scan_out\[$chain\]"}] has no net"
            set ok 0
            break
        }
        if {$net in $nets} {
            problem "chain $chain runs in a loop through net [$net getName]"
            set ok 0
            break
        }
        set nets [linsert $nets 0 $net]
        lassign [driver_of $net] what driver
        if {$what eq "none"} {
            problem "chain $chain breaks: net [$net getName] has no driver"
            set ok 0
            break
        }
        if {$what eq "port"} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                problem "chain $chain starts at port [$driver getName], not scan_in\[$chain\]"
                set ok 0
            }
            break
        }
        set inst [$driver getInst]
        set kind [cell_kind $inst]
        set pin [[$driver getMTerm] getName]
        if {$kind eq "flop" && $pin eq "QN"} {
            set elements [linsert $elements 0 [list flop [$inst getName]]]
            set net [[$inst findITerm SI] getNet]
        } elseif {$kind eq "buffer" || $kind eq "inverter"} {
            if {$kind eq "inverter"} {
                set elements [linsert $elements 0 [list inverter [$inst getName]]]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            problem "chain $chain passes [$inst getName]/$pin, a [[$inst getMaster] getName], which is not a buffer, inverter or scan flop"
            set ok 0
            break
        }
    }
    if {!$ok} continue

    # Each net of the chain must reach the next element alone
    foreach net $nets {
        set loads [lsort -unique [chain_loads $net]]
        if {[llength $loads] != 1} {
            problem "chain $chain forks at net [$net getName], which reaches [llength $loads] scan inputs or ends: [lrange $loads 0 4]"
        }
    }
    if {![llength [lsearch -all -index 0 $elements flop]]} {
        problem "chain $chain holds no scan flop"
        continue
    }
    lappend chains $chain $elements
}

# Every scan flop on exactly one chain
set count 0
dict for {chain elements} $chains {
    foreach element $elements {
        lassign $element kind name
        if {$kind ne "flop"} continue
        incr count
        if {[info exists on_chain($name)]} {
            problem "flop $name is on chains $on_chain($name) and $chain"
        }
        set on_chain($name) $chain
    }
}
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "flop"} continue
    incr scan_flops
    if {![info exists on_chain([$inst getName])]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    problem "[llength $missing] scan flops are on no chain: [lrange $missing 0 4]"
}

if {[llength $problems]} {
    foreach text $problems {
        puts "FAIL scan chains: $text"
    }
    exit 1
}

# The list, with the flop's place in um and whether it holds the bit
# shifted in at scan_in or its complement
set file [open $output.new w]
puts $file "# mru scan chains traced from [file tail $db_file]: chain, position, flop or scan_out, clock, region, x and y (um),\
    inverting cells from scan_in, value held (scan_in or ~scan_in)"
set summary {}
dict for {chain elements} $chains {
    set inverting 0
    set position 0
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "inverter"} {
            incr inverting
            continue
        }
        set inst [$block findInst $name]
        lassign [clock_region [[$inst findITerm CLK] getNet]] clock region
        if {$clock eq ""} {
            puts "FAIL scan chains: chain $chain, flop $name has no clock region"
            exit 1
        }
        set box [$inst getBBox]
        puts $file [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%s" $chain $position $name $clock $region \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $inverting [expr {$inverting % 2 ? "~scan_in" : "scan_in"}]]
        dict set regions $chain "$clock $region"
        incr position
        # The flop's own output is QN
        incr inverting
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set box [$port getBBox]
    puts $file [format "%d\t%d\t%s\t-\t-\t%.3f\t%.3f\t%d\t%s" $chain $position "scan_out\[$chain\]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $inverting [expr {$inverting % 2 ? "~scan_in" : "scan_in"}]]
    puts [format "scan chain %2d: %-8s %-8s %4d flops, %4d inverting cells, scan_out = %s" $chain \
        {*}[dict get $regions $chain] $position $inverting [expr {$inverting % 2 ? "~scan_in" : "scan_in"}]]
}
close $file
file rename -force $output.new $output
puts "scan chains: $chain_count chains, $count flops, every one of the $scan_flops scan flops on one chain"
