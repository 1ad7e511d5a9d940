# Enable timing of the local clock gates of a mru layout
#
#   MRU_DB=build/flow/3_place.odb openroad -exit scripts/gate_enables.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc give_up {message} {
    puts "FAIL gate enables: $message"
    exit 1
}

# A database or DEF, and extracted parasitics if there are any (CORNER in
# the name stands for slow or fast); without them, placement estimates, or
# global-route estimates with MRU_PARASITICS=global_route on a database
# after global route
set db_file [setting MRU_DB $root/build/flow/3_place.odb]
set spef_file [setting MRU_SPEF ""]
set estimate [setting MRU_PARASITICS placement]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corners {slow fast}
set corner_tag {slow SS fast FF}
set macros {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39}

# Libraries, one set per corner
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
        }
    }
    foreach macro $macros {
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
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
if {$spef_file ne ""} {
    set parasitics "extracted"
    foreach corner $corners {
        set file [string map [list CORNER $corner] $spef_file]
        if {![file exists $file]} {
            give_up "no parasitics at $file"
        }
        read_spef -corner $corner $file
        append parasitics " $corner [file normalize $file]"
    }
} elseif {$estimate eq "global_route"} {
    if {![grt::have_routes]} {
        give_up "no global routes in $db_file"
    }
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Functional constraints, read after the parasitics so that the port budgets
# count from the mean arrival of the tree. Before the tree (MRU_CLOCKS=ideal)
# a gated net drives hundreds of flops unbuffered, so clocks stay ideal there.
set ::clock_tree_built [expr {[setting MRU_CLOCKS propagated] ne "ideal"}]
read_sdc $root/constraints/mru_fast_func.sdc
if {!$::clock_tree_built} {
    append parasitics ", ideal clocks"
}

# Local gates by kind: the gate's instance name without unit and entry numbers
set kinds {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clocks?u_gate_* [$inst getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {^u_(rx|tx|reorder)\d} $name {u_\1N} kind
    regsub -all {\[\d+\]} $kind {[N]} kind
    regsub {\.u_icg$} $kind {} kind
    dict lappend kinds $kind $inst
}
if {[dict size $kinds] == 0} {
    give_up "no local clock gates in $db_file"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# core_clk rising-edge arrival, midway between early and late so that the
# derates drop out
proc arrival {pin corner} {
    set head "(core_clk ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        give_up "no core_clk arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# Flops below a gate, through the buffers of its subtree
proc flops_below {inst} {
    set flops {}
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend flops $sink
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend flops {*}[flops_below $sink]
        } else {
            give_up "[$inst getName] clocks [$sink getName] ($master)"
        }
    }
    return $flops
}

# Worst slack at one pin
proc slack_at {pin corner delay} {
    set path [find_timing_paths -to $pin -path_delay $delay -scene $corner]
    if {$path eq ""} {
        give_up "no $delay path to [get_full_name $pin] ($corner)"
    }
    get_property $path slack
}

# Worst enable setup slack at the slow corner and hold at the fast one, and
# how much earlier each gate is clocked than the mean of its flops
puts "Local gate enables of [$block getName] from $db_file, parasitics: $parasitics"
puts [format "%-34s %5s %6s %9s %9s %10s %10s" kind gates flops "setup ps" "hold ps" "early slow" "early fast"]
set worst_setup ""
set worst_hold ""
foreach kind [lsort [dict keys $kinds]] {
    set setup ""
    set hold ""
    set early(slow) {}
    set early(fast) {}
    set flops 0
    foreach inst [dict get $kinds $kind] {
        set name [$inst getName]
        set enable [get_pins $name/ENA]
        set slack [slack_at $enable slow max]
        if {$setup eq "" || $slack < $setup} { set setup $slack }
        set slack [slack_at $enable fast min]
        if {$hold eq "" || $slack < $hold} { set hold $slack }

        set below [flops_below $inst]
        if {![llength $below]} {
            give_up "$name clocks no flop"
        }
        incr flops [llength $below]
        foreach corner $corners {
            set flop_clocks [lmap flop $below { arrival [get_pins [$flop getName]/CLK] $corner }]
            lappend early($corner) [expr {[mean $flop_clocks] - [arrival [get_pins $name/CLK] $corner]}]
        }
    }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    puts [format "%-34s %5d %6d %9.1f %9.1f %10.1f %10.1f" $kind [llength [dict get $kinds $kind]] $flops \
        $setup $hold [tcl::mathfunc::max {*}$early(slow)] [tcl::mathfunc::max {*}$early(fast)]]
}
puts "(worst slack per kind; early: the most that a gate of the kind is clocked ahead of the mean of its flops)"
puts [format "Worst local gate enable slack: setup %.1f ps slow, hold %.1f ps fast" $worst_setup $worst_hold]

# Regional gates at the tap: enable slack, and how far each gate's clock pin
# runs ahead of the mean core_clk arrival at the flops
set core_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL"} {
            lappend core_flops $inst
        }
    }
}
set regional {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clocks?u_gate_* [$inst getName]]} {
        lappend regional $inst
    }
}
if {[llength $regional] != 4} {
    give_up "[llength $regional] regional clock gates, 4 expected"
}
foreach corner $corners {
    set arrivals {}
    foreach flop $core_flops {
        set text ""
        catch {with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$flop getName]/CLK]]}
        set at [string first "(core_clk ^) r " $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f soon late] == 2} {
            lappend arrivals [expr {($soon + $late) / 2.0}]
        }
    }
    set core_mean($corner) [mean $arrivals]
}
puts "Regional gate enables"
puts [format "%-34s %9s %9s %10s %10s" gate "setup ps" "hold ps" "early slow" "early fast"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regional] {
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    puts [format "%-34s %9.1f %9.1f %10.1f %10.1f" [string map {\\ {}} $name] \
        [slack_at $enable slow max] [slack_at $enable fast min] \
        [expr {$core_mean(slow) - [arrival [get_pins $name/CLK] slow]}] \
        [expr {$core_mean(fast) - [arrival [get_pins $name/CLK] fast]}]]
}
puts "(early: the gate's clock pin ahead of the mean core_clk arrival at every core_clk flop)"
