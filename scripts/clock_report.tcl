# Clock tree figures of a mru layout after the tree, held to the clock targets
#
#   MRU_DB=build/flow/4_cts.odb openroad -exit scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# A database or DEF, and extracted parasitics if there are any (CORNER in
# the name stands for slow or fast); without them, placement estimates, or
# global-route estimates with MRU_PARASITICS=global_route on a database
# after global route
set db_file [setting MRU_DB $root/build/flow/4_cts.odb]
set spef_file [setting MRU_SPEF ""]
set estimate [setting MRU_PARASITICS placement]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# Limits
set insertion_limit [setting MRU_INSERTION_PS 350]
set skew_limit [setting MRU_SKEW_PS 80]
set gate_spread_limit [setting MRU_GATE_SPREAD_PS 20]
set gated_share_limit [setting MRU_GATED_SHARE 0.75]
set corners {slow fast}
set corner_tag {slow SS fast FF}

set failures 0
proc report {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc give_up {message} {
    puts "FAIL clock report: $message"
    exit 1
}

# Libraries of every threshold flavour, one set per corner
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
        }
    }
    foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Layout
if {![file exists $db_file]} {
    give_up "no layout at $db_file"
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

# Functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $root/constraints/mru_func.sdc

# Parasitics: extracted, from the global routes, or estimated as the flow
# does after the tree
if {$spef_file ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $spef_file]
    }
} elseif {$estimate eq "global_route"} {
    if {![grt::have_routes]} {
        give_up "no global routes in $db_file"
    }
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Clock source of a net: the domain's clock mux, through buffers and
# inverters, and the regional gate on the way if there is one
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}
proc trace_clock {net} {
    if {[info exists ::traced($net)]} {
        return $::traced($net)
    }
    set result {none "" 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *u_core_mux* $name]} {
            set result {core_clk "" 0}
        } elseif {[string match *u_lnk_mux* $name]} {
            set result {lnk_clk "" 0}
        } elseif {[string match ICG* $master]} {
            lassign [trace_clock [[$inst findITerm CLK] getNet]] domain - buffers
            set result [list $domain $name $buffers]
        } elseif {[single_input $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lassign [trace_clock [$input getNet]] domain gate buffers
                    set result [list $domain $gate [expr {$buffers + 1}]]
                }
            }
        }
    }
    set ::traced($net) $result
    return $result
}

# Rising-edge arrival at a pin per corner, midway between early and late so
# that the derates drop out
proc arrivals {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach corner $::corners {
        set text ""
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            return {}
        }
        dict set found $corner [expr {($early + $late) / 2.0}]
    }
    return $found
}

# Sinks of each domain: flops and SRAM clock pins, with their region
set unmeasured {}
foreach clock {core_clk lnk_clk} {
    set flops($clock) {}
    set macros($clock) {}
    set buffers($clock) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        lappend gates $inst
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    lassign [trace_clock [$clock_pin getNet]] domain gate depth
    if {$domain eq "none"} continue
    set region [expr {$gate eq "" ? "ungated" : [regsub {.*u_gate_([a-z]+).*} $gate {\1}]}]
    set pin_name "[$inst getName]/[[$clock_pin getMTerm] getName]"
    set buffers($domain) [expr {max($buffers($domain), $depth)}]
    if {[$master isBlock]} {
        lappend macros($domain) [list $pin_name $region]
    } else {
        lappend flops($domain) [list $pin_name $region]
    }
}
if {![info exists gates] || [llength $gates] != 4} {
    give_up "expected 4 regional clock gates, found [expr {[info exists gates] ? [llength $gates] : 0}]"
}

# Arrivals of every sink
foreach clock {core_clk lnk_clk} {
    if {![llength $flops($clock)]} {
        give_up "no flops on $clock"
    }
    foreach entry [concat $flops($clock) $macros($clock)] {
        lassign $entry pin_name region
        set times [arrivals [get_pins $pin_name] $clock]
        if {![dict size $times]} {
            lappend unmeasured $pin_name
            continue
        }
        dict for {corner time} $times {
            set kind [expr {$entry in $macros($clock) ? "macro" : "flop"}]
            lappend arrival($clock,$corner,$kind) $time
            lappend arrival($clock,$corner,$kind,$region) $time
        }
    }
}
if {[llength $unmeasured]} {
    give_up "no clock arrival at [llength $unmeasured] sinks, such as [lindex $unmeasured 0]"
}
foreach gate $gates {
    set times [arrivals [get_pins [$gate getName]/CLK] core_clk]
    if {![dict size $times]} {
        give_up "no core_clk arrival at [$gate getName]/CLK"
    }
    dict for {corner time} $times {
        lappend arrival(gates,$corner) $time
    }
}

proc low {values} { tcl::mathfunc::min {*}$values }
proc high {values} { tcl::mathfunc::max {*}$values }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Branch table of each domain
puts ""
puts [format "%-8s %-9s %-5s %6s   %-22s   %s" clock branch kind sinks "slow min/mean/max ps" "fast min/mean/max ps"]
foreach clock {core_clk lnk_clk} {
    foreach key [lsort [array names arrival $clock,slow,*,*]] {
        lassign [split $key ,] - - kind region
        set line [format "%-8s %-9s %-5s %6d  " $clock $region $kind [llength $arrival($key)]]
        foreach corner $corners {
            set values $arrival($clock,$corner,$kind,$region)
            append line [format "  %6.1f %6.1f %6.1f   " [low $values] [mean $values] [high $values]]
        }
        puts [string trimright $line]
    }
}
set line [format "%-8s %-9s %-5s %6d  " core_clk gates ICG 4]
foreach corner $corners {
    set values $arrival(gates,$corner)
    append line [format "  %6.1f %6.1f %6.1f   " [low $values] [mean $values] [high $values]]
}
puts [string trimright $line]
puts ""

# Targets
foreach clock {core_clk lnk_clk} {
    report [expr {$buffers($clock) > 0}] "$clock tree" [expr {$buffers($clock) > 0 ? \
        "up to $buffers($clock) buffers from the root to a sink" : "no buffer between the root and any sink"}]
    foreach corner $corners {
        set values $arrival($clock,$corner,flop)
        set insertion [high $values]
        set skew [expr {$insertion - [low $values]}]
        report [expr {$buffers($clock) > 0 && $insertion <= $insertion_limit}] "$clock insertion $corner" \
            [format "%.1f ps, limit %s" $insertion $insertion_limit]
        report [expr {$buffers($clock) > 0 && $skew <= $skew_limit}] "$clock skew $corner" \
            [format "%.1f ps, limit %s" $skew $skew_limit]
    }
}
foreach corner $corners {
    set values $arrival(gates,$corner)
    set spread [expr {[high $values] - [low $values]}]
    report [expr {$spread <= $gate_spread_limit}] "core_clk gate spread $corner" \
        [format "%.1f ps, limit %s" $spread $gate_spread_limit]
}
set gated 0
foreach entry $flops(core_clk) {
    if {[lindex $entry 1] ne "ungated"} {
        incr gated
    }
}
set share [expr {double($gated) / [llength $flops(core_clk)]}]
report [expr {$share >= $gated_share_limit}] "core_clk gated share" \
    [format "%d of %d flops behind a regional gate, %.1f%%, limit %.0f%%" \
        $gated [llength $flops(core_clk)] [expr {100 * $share}] [expr {100 * $gated_share_limit}]]

exit [expr {$failures ? 1 : 0}]
