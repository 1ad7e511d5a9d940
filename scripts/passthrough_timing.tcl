# Pass-through stage timing of a mru layout, for the neighbours' timing plan
#
#   MRU_DB=build/flow/6_final.def MRU_SPEF=build/handoff/mru_CORNER.spef openroad -exit scripts/passthrough_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc give_up {message} {
    puts "FAIL pass-through timing: $message"
    exit 1
}

# A database or DEF, and extracted parasitics if there are any (CORNER in
# the name stands for slow or fast); without them, placement estimates, or
# global-route estimates with MRU_PARASITICS=global_route on a database
# after global route
set db_file [setting MRU_DB $root/build/flow/6_final.odb]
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

# Functional constraints with propagated clocks, read after the parasitics so
# that the port budgets count from the mean arrival of the extracted tree
set ::clock_tree_built 1
set sdc_file [setting MRU_SDC $root/constraints/mru_fast_func.sdc]
read_sdc $sdc_file

# Stage flops by name, with their clock and data pins and centres
foreach stage {1 2 3} {
    set clock_pins($stage) {}
    set data_pins($stage) {}
    set centres($stage) {}
}
foreach inst [$block getInsts] {
    if {![regexp {^u_passthrough\.stage([123])\\?\[\d+\\?\]} [$inst getName] -> stage]} continue
    set name [$inst getName]
    lappend clock_pins($stage) [get_pins $name/CLK]
    lappend data_pins($stage) [get_pins $name/D]
    set box [$inst getBBox]
    lappend centres($stage) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
foreach stage {1 2 3} {
    if {[llength $clock_pins($stage)] != 576} {
        give_up "stage $stage has [llength $clock_pins($stage)] flops, not 576"
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# lnk_clk rising-edge arrival, midway between early and late so that the
# derates drop out
proc arrival {pin corner} {
    set head "(lnk_clk ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        give_up "no lnk_clk arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# Worst slack over the paths between two pin lists, each endpoint reached
proc worst_slack {from to corner delay} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -scene $corner \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] != 576} {
        give_up "[llength $ends] of 576 endpoints have a $delay path ($corner)"
    }
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

puts ""
puts "Pass-through of [$block getName] from $db_file, parasitics: $parasitics"
puts "Constraints: [file tail $sdc_file]; the lnk_clk domain is constrained alike at both grades"
puts ""

# Stage locations and clock arrivals
puts [format "%-7s %5s %8s %8s %8s   %-24s %s" stage flops "x mean" "x min" "x max" \
    "slow lnk_clk min/mean/max" "fast lnk_clk min/mean/max"]
foreach stage {1 2 3} {
    set line [format "%-7s %5d %8.1f %8.1f %8.1f  " stage$stage [llength $centres($stage)] \
        [mean $centres($stage)] [tcl::mathfunc::min {*}$centres($stage)] [tcl::mathfunc::max {*}$centres($stage)]]
    foreach corner $corners {
        set times [lmap pin $clock_pins($stage) { arrival $pin $corner }]
        append line [format " %7.1f %7.1f %7.1f   " [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    puts [string trimright $line]
}
puts "(x in um from the west die edge, arrivals in ps)"
puts ""

# Segments
set segments [list \
    "pt_in to stage1" [get_ports {pt_in[*]}] $data_pins(1) \
    "stage1 to stage2" $clock_pins(1) $data_pins(2) \
    "stage2 to stage3" $clock_pins(2) $data_pins(3) \
    "stage3 to pt_out" $clock_pins(3) [get_ports {pt_out[*]}]]
puts [format "%-18s %14s %14s %14s %14s" segment "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {name from to} $segments {
    set line [format "%-18s" $name]
    foreach {delay corner} {max slow max fast min slow min fast} {
        append line [format " %14.1f" [worst_slack $from $to $corner $delay]]
    }
    puts $line
}
puts "(worst slack in ps)"
