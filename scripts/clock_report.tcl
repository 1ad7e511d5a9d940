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
set sram_count [setting MRU_SRAM_COUNT 9]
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
read_sdc $root/constraints/mru_fast_func.sdc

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
# inverters, and the clock gates on the way, nearest the root first
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc trace_clock {net} {
    if {$net eq "NULL"} {
        return {none {} 0}
    }
    if {[info exists ::traced($net)]} {
        return $::traced($net)
    }
    # A gate clocked from its own output would recurse forever, so the net
    # counts as untraced until its driver has been followed.
    set ::traced($net) {none {} 0}
    set result {none {} 0}
    set output [driver $net]
    if {$output ne ""} {
        set inst [$output getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *u_core_mux* $name]} {
            set result {core_clk {} 0}
        } elseif {[string match *u_lnk_mux* $name]} {
            set result {lnk_clk {} 0}
        } elseif {[string match ICG* $master]} {
            lassign [trace_clock [[$inst findITerm CLK] getNet]] domain gates buffers
            set result [list $domain [concat $gates [list $name]] $buffers]
        } elseif {[single_input $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lassign [trace_clock [$input getNet]] domain gates buffers
                    set result [list $domain $gates [expr {$buffers + 1}]]
                }
            }
        }
    }
    set ::traced($net) $result
    return $result
}
proc regional {gate} {
    string match *u_clocks/u_gate_* [string map {. /} $gate]
}
proc region {gate} {
    regsub {.*u_gate_([a-z]+).*} $gate {\1}
}
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return ""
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

# Sinks of each domain: flops and SRAM clock pins, with their region and
# the gates in front of them
set unmeasured {}
set sink_arrival [dict create]
foreach clock {core_clk lnk_clk} {
    set flops($clock) {}
    set macros($clock) {}
    set buffers($clock) 0
}
set gates {}
set local_gates {}
set srams {}
set unclocked_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        if {[regional [$inst getName]]} {
            lappend gates $inst
        } else {
            lappend local_gates $inst
        }
        continue
    }
    set clock_pin [clock_pin $inst]
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        if {[$master isBlock]} {
            lappend unclocked_srams [$inst getName]
        }
        continue
    }
    lassign [trace_clock [$clock_pin getNet]] domain path depth
    set first [lindex $path 0]
    set region [expr {$first ne "" && [regional $first] ? [region $first] : "ungated"}]
    set pin_name "[$inst getName]/[[$clock_pin getMTerm] getName]"
    if {[$master isBlock]} {
        lappend srams [list $pin_name $domain $region $path]
    }
    if {$domain eq "none"} continue
    set buffers($domain) [expr {max($buffers($domain), $depth)}]
    if {[$master isBlock]} {
        lappend macros($domain) [list $pin_name $region $path]
    } else {
        lappend flops($domain) [list $pin_name $region $path]
    }
}
if {[llength $gates] != 4} {
    give_up "expected 4 regional clock gates, found [llength $gates]"
}

# Arrivals of every sink, and of the flops behind each local gate
foreach clock {core_clk lnk_clk} {
    if {![llength $flops($clock)]} {
        give_up "no flops on $clock"
    }
    foreach entry [concat $flops($clock) $macros($clock)] {
        lassign $entry pin_name region path
        set times [arrivals [get_pins $pin_name] $clock]
        if {![dict size $times]} {
            lappend unmeasured $pin_name
            continue
        }
        set kind [expr {$entry in $macros($clock) ? "macro" : "flop"}]
        set nearest [lindex $path end]
        set behind_local [expr {$nearest ne "" && ![regional $nearest]}]
        dict set sink_arrival $pin_name $times
        dict for {corner time} $times {
            lappend sinks($clock,$corner) [list $time [expr {$kind eq "macro" ? "SRAM" : "flop"}] $pin_name]
            lappend arrival($clock,$corner,$kind,$region) $time
            if {$kind ne "flop"} continue
            if {$behind_local} {
                lappend grouped($nearest,$corner) $time
            }
            if {$clock eq "core_clk"} {
                lappend grouped([expr {$behind_local ? "local" : "other"}],$corner) $time
            }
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
        dict set tap_arrival [$gate getName]/CLK $corner $time
    }
}

# Tap: the driver of the regional gates' clock pins
set taps {}
foreach gate $gates {
    set output [driver [[$gate findITerm CLK] getNet]]
    if {$output eq ""} {
        give_up "no driver at [$gate getName]/CLK"
    }
    set pin_name "[[$output getInst] getName]/[[$output getMTerm] getName]"
    if {$pin_name in $taps} continue
    lappend taps $pin_name
    set times [arrivals [get_pins $pin_name] core_clk]
    if {![dict size $times]} {
        give_up "no core_clk arrival at the tap $pin_name"
    }
    dict set tap_arrival $pin_name $times
}

proc low {values} { tcl::mathfunc::min {*}$values }
proc high {values} { tcl::mathfunc::max {*}$values }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc shown {name} { string map {\\ {}} $name }
proc figures {values} {
    if {![llength $values]} {
        return [format "  %6s %6s %6s   " - - -]
    }
    format "  %6.1f %6.1f %6.1f   " [low $values] [mean $values] [high $values]
}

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

# SRAM clock pins beside the flops of their region
puts [format "%-8s %-4s %-30s %-8s %8s   %-20s    %8s   %s" clock sram pin region \
    "slow ps" "flops min/mean/max" "fast ps" "flops min/mean/max"]
foreach entry [lsort -index 0 $srams] {
    lassign $entry pin_name domain region
    set line [format "%-8s %-4s %-30s %-8s" $domain sram [shown $pin_name] $region]
    foreach corner $corners {
        set flop_times [expr {[info exists arrival($domain,$corner,flop,$region)] ? \
            $arrival($domain,$corner,flop,$region) : {}}]
        if {[dict exists $sink_arrival $pin_name]} {
            append line [format " %8.1f " [dict get $sink_arrival $pin_name $corner]]
        } else {
            append line [format " %8s " -]
        }
        append line [figures $flop_times]
    }
    puts [string trimright $line]
}
puts ""

# Tap latency
puts [format "%-8s %-8s %-36s %-22s %8s %8s" clock point pin cell "slow ps" "fast ps"]
foreach pin_name [concat $taps [lmap gate $gates { string cat [$gate getName] /CLK }]] {
    set inst [$block findInst [file dirname $pin_name]]
    if {[regional [$inst getName]]} {
        set point [region [$inst getName]]
    } else {
        set point [expr {[single_input $inst] ? "tap" : "root"}]
    }
    set line [format "%-8s %-8s %-36s %-22s" core_clk $point [shown $pin_name] [[$inst getMaster] getName]]
    foreach corner $corners {
        append line [format " %8.1f" [dict get $tap_arrival $pin_name $corner]]
    }
    puts $line
}
puts ""

# Local gates: branch from the clock trace, flops from the sinks
set flop_count [dict create]
foreach clock {core_clk lnk_clk} {
    foreach entry $flops($clock) {
        set nearest [lindex $entry 2 end]
        if {$nearest ne "" && ![regional $nearest]} {
            dict incr flop_count $nearest
        }
    }
}
set local [dict create]
set under_regional 0
set on_ungated 0
foreach name [lsort [lmap gate $local_gates { $gate getName }]] {
    set gate [$block findInst $name]
    lassign [trace_clock [[$gate findITerm CLK] getNet]] domain path -
    set above [lindex $path end]
    if {$domain ne "core_clk"} {
        set branch $domain
    } elseif {$above eq ""} {
        set branch ungated
        incr on_ungated
    } elseif {[regional $above]} {
        set branch [region $above]
        incr under_regional
    } else {
        set branch chained
    }
    dict set local $name [dict create gate $gate domain $domain branch $branch above $above \
        flops [expr {[dict exists $flop_count $name] ? [dict get $flop_count $name] : 0}]]
    if {$domain ne "none"} {
        set times [arrivals [get_pins $name/CLK] $domain]
        if {![dict size $times]} {
            give_up "no $domain arrival at [shown $name]/CLK"
        }
        dict set local $name clock_arrival $times
    }
}
puts "core_clk local gates: [llength $local_gates], $under_regional under a regional gate,\
    $on_ungated on the ungated branch"
if {[llength $local_gates]} {
    puts [format "%-8s %-40s %-8s %6s   %-22s   %s" clock "local gate" branch flops \
        "slow CLK/flops/ahead ps" "fast CLK/flops/ahead ps"]
    dict for {name facts} $local {
        set line [format "%-8s %-40s %-8s %6d  " [dict get $facts domain] [shown $name] \
            [dict get $facts branch] [dict get $facts flops]]
        foreach corner $corners {
            if {![dict exists $facts clock_arrival] || ![info exists grouped($name,$corner)]} {
                append line [format "  %6s %6s %6s   " - - -]
                continue
            }
            set clock_time [dict get $facts clock_arrival $corner]
            set flop_time [mean $grouped($name,$corner)]
            append line [format "  %6.1f %6.1f %6.1f   " $clock_time $flop_time [expr {$flop_time - $clock_time}]]
        }
        puts [string trimright $line]
    }
}
puts ""

# Insertion behind local gates against the other core_clk flops
puts [format "%-8s %-11s %6s   %-22s   %s" clock flops sinks "slow min/mean/max ps" "fast min/mean/max ps"]
foreach group {local other} label {"local gate" other} {
    set line [format "%-8s %-11s %6d  " core_clk $label \
        [expr {[info exists grouped($group,slow)] ? [llength $grouped($group,slow)] : 0}]]
    foreach corner $corners {
        append line [figures [expr {[info exists grouped($group,$corner)] ? $grouped($group,$corner) : {}}]]
    }
    puts [string trimright $line]
}
puts ""

# Targets
foreach clock {core_clk lnk_clk} {
    report [expr {$buffers($clock) > 0}] "$clock tree" [expr {$buffers($clock) > 0 ? \
        "up to $buffers($clock) buffers from the root to a sink" : "no buffer between the root and any sink"}]
    foreach corner $corners {
        set ordered [lsort -real -index 0 $sinks($clock,$corner)]
        lassign [lindex $ordered 0] earliest early_kind early_pin
        lassign [lindex $ordered end] insertion late_kind late_pin
        set skew [expr {$insertion - $earliest}]
        report [expr {$buffers($clock) > 0 && $insertion <= $insertion_limit}] "$clock insertion $corner" \
            [format "%.1f ps at %s %s, limit %s" $insertion $late_kind [shown $late_pin] $insertion_limit]
        report [expr {$buffers($clock) > 0 && $skew <= $skew_limit}] "$clock skew $corner" \
            [format "%.1f ps from %s %s to %s %s, limit %s" $skew $early_kind [shown $early_pin] \
                $late_kind [shown $late_pin] $skew_limit]
    }
}
foreach corner $corners {
    set values $arrival(gates,$corner)
    set spread [expr {[high $values] - [low $values]}]
    report [expr {$spread <= $gate_spread_limit}] "core_clk gate spread $corner" \
        [format "%.1f ps, limit %s" $spread $gate_spread_limit]
}

# SRAM sinks
set found [llength $macros(core_clk)]
set detail "$found SRAM clock pins on core_clk, $sram_count expected"
if {[llength $unclocked_srams]} {
    append detail ", no connected clock pin at [join [lmap name $unclocked_srams { shown $name }] {, }]"
}
report [expr {$found == $sram_count && ![llength $unclocked_srams]}] "core_clk sram sinks" $detail

# SRAM clock paths. An SRAM on the ungated branch fails as well, because
# every SRAM must sit under a regional gate.
set stray {}
foreach entry [lsort -index 0 $srams] {
    lassign $entry pin_name domain region path
    if {$domain eq "core_clk" && [llength $path] == 1 && [regional [lindex $path 0]]} continue
    if {$domain ne "core_clk"} {
        set reason "traces to [expr {$domain eq "none" ? "no clock root" : $domain}]"
    } elseif {![llength $path]} {
        set reason "on the ungated branch"
    } else {
        set reason "through [join [lmap gate $path { shown $gate }] { and }]"
    }
    lappend stray "[shown $pin_name] $reason"
}
foreach name $unclocked_srams {
    lappend stray "[shown $name] with no connected clock pin"
}
set total [expr {[llength $srams] + [llength $unclocked_srams]}]
if {!$total} {
    report 0 "core_clk sram clock paths" "no SRAM found"
} elseif {[llength $stray]} {
    report 0 "core_clk sram clock paths" "[llength $stray] of $total SRAMs not behind their regional gate\
        alone: [join $stray {, }]"
} else {
    report 1 "core_clk sram clock paths" "[llength $srams] SRAM clock pins, each behind one regional gate and no other gate"
}

# Gated share, with local gates counted only under a regional gate
set split {regional 0 local 0 ungated 0 ungated_local 0}
foreach entry $flops(core_clk) {
    set path [lindex $entry 2]
    if {![llength $path]} {
        dict incr split ungated
    } elseif {![regional [lindex $path 0]]} {
        dict incr split ungated_local
    } elseif {[llength $path] == 1} {
        dict incr split regional
    } else {
        dict incr split local
    }
}
puts [format "core_clk flops: %d behind a regional gate, %d behind a local gate under one, %d ungated,\
    %d behind a local gate on the ungated branch" {*}[dict values $split]]
set gated [expr {[dict get $split regional] + [dict get $split local]}]
set share [expr {double($gated) / [llength $flops(core_clk)]}]
report [expr {$share >= $gated_share_limit}] "core_clk gated share" \
    [format "%d of %d flops behind a regional gate, %.1f%%, limit %.0f%%" \
        $gated [llength $flops(core_clk)] [expr {100 * $share}] [expr {100 * $gated_share_limit}]]

# Everything other than flops, SRAMs and tie cells that an enable reaches
# back through combinational cells
proc enable_sources {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                lappend found "port [$bterm getName]"
            }
        }
        set output [driver $net]
        if {$output eq ""} {
            if {![llength [$net getBTerms]]} {
                lappend found "undriven net [$net getName]"
            }
            continue
        }
        set inst [$output getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend found "clock gate [shown [$inst getName]]"
            continue
        }
        if {[clock_pin $inst] ne ""} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend found "open pin [shown [$inst getName]]/[[$iterm getMTerm] getName]"
            } else {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $found
}

# Source of a test enable through buffers and inverters
proc scan_enable_source {net} {
    set inversions 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName][expr {$inversions % 2 ? " inverted" : ""}]"
            }
        }
        set output [driver $net]
        if {$output eq ""} {
            return "the undriven net [$net getName]"
        }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![single_input $inst] || [clock_pin $inst] ne ""} {
            return "[shown [$inst getName]]/[[$output getMTerm] getName] ($master)"
        }
        if {[regexp {^(CK)?INV} $master]} {
            incr inversions
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return "an open pin or a buffer loop"
}

# Structure of the local gates
set broken [dict create]
dict for {name facts} $local {
    set gate [dict get $facts gate]
    switch [dict get $facts branch] {
        chained {
            report 0 "core_clk local gate chain" "[shown $name] is clocked from local gate [shown [dict get $facts above]]"
            dict incr broken clock
        }
        none - lnk_clk {
            report 0 "core_clk local gate branch" "[shown $name] is clocked from no regional gate and not\
                from the ungated root, its CLK traces to [expr {[dict get $facts domain] eq "none" ? "no clock root" : "lnk_clk"}]"
            dict incr broken clock
        }
    }
    set enable [[$gate findITerm ENA] getNet]
    set sources [expr {$enable eq "NULL" ? [list "an open ENA pin"] : [enable_sources $enable]}]
    if {[llength $sources]} {
        report 0 "core_clk local gate enable" "the ENA cone of [shown $name] reaches [lindex $sources 0][expr \
            {[llength $sources] > 1 ? " and [expr {[llength $sources] - 1}] more" : ""}]"
        dict incr broken enable
    }
    set source [scan_enable_source [[$gate findITerm SE] getNet]]
    if {$source ne "port scan_en"} {
        report 0 "core_clk local gate test enable" "[shown $name] SE comes from $source, not the scan_en port"
        dict incr broken test_enable
    }
    if {[dict get $facts flops] == 0} {
        report 0 "core_clk local gate flops" "[shown $name] clocks no flop"
        dict incr broken flops
    }
}
set count [llength $local_gates]
if {$count == 0} {
    puts "core_clk local gate structure not checked: the layout has no local gate"
} else {
    if {![dict exists $broken clock]} {
        report 1 "core_clk local gate clocks" "$count local gates, each under a regional gate or on the ungated\
            branch and none behind another local gate"
    }
    if {![dict exists $broken enable]} {
        report 1 "core_clk local gate enables" "the ENA cones of $count local gates reach only flops and constants"
    }
    if {![dict exists $broken test_enable]} {
        report 1 "core_clk local gate test enables" "$count local gates take SE from the scan_en port"
    }
    if {![dict exists $broken flops]} {
        set counts [lmap facts [dict values $local] { dict get $facts flops }]
        report 1 "core_clk local gate flops" "$count local gates clock [low $counts] to [high $counts] flops each"
    }
}

exit [expr {$failures ? 1 : 0}]
