# One check of the mru hand-off views per session, read as their users would (make handoff-check)

set root [file dirname [file dirname [file normalize [info script]]]]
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

set failures 0
proc report {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc finish {} {
    exit [expr {$::failures ? 1 : 0}]
}

source $root/scripts/handoff_sdc_clocks.tcl
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set check [setting MRU_CHECK]
set output_dir [setting MRU_CHECK_DIR]
set macros {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39}
file mkdir $output_dir

proc read_cell_libraries {corner with_macros} {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty $::platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
        }
    }
    if {$with_macros} {
        foreach macro $::macros {
            read_liberty $::platform/lib/NLDM/$macro.lib
        }
    }
}

# The flat netlist with the cells' and the SRAMs' views, as the block's own
# timing reads it
proc read_netlist {netlist_file corner} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macros {
        read_lef $::platform/lef/$macro.lef
    }
    read_cell_libraries $corner 1
    if {![file exists $netlist_file]} {
        report 0 netlist "no file $netlist_file"
        finish
    }
    read_verilog $netlist_file
    link_design mru
}

proc message_lines {text} {
    lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}
}

# LEF and Liberty: mru as a macro in a top of its own
if {$check eq "liberty"} {
    set mode [setting MRU_MODE]
    set corner [setting MRU_CORNER]
    set lef_file [setting MRU_LEF]
    set lib_file [setting MRU_LIB]
    set sdc_file [setting MRU_SDC]
    if {[catch {sdc_clocks $sdc_file} clocks] || ![llength $clocks]} {
        report 0 "$mode $corner clocks" "no clock read from $sdc_file: $clocks"
        finish
    }
    set clock_periods [concat {*}[lmap {name period port} $clocks { list $name $period }]]
    # Ports that carry no arc in this mode: held by case analysis, or the
    # other mode's clocks. A set of the fast grade is named fast_func or
    # fast_shift.
    set static_ports [dict get {func {test_mode scan_en scan_clk} shift {test_mode scan_en core_clk lnk_clk}} \
        [regsub {^fast_} $mode {}]]

    foreach file [list $lef_file $lib_file] {
        if {![file exists $file]} {
            report 0 "$mode $corner" "no file $file"
            finish
        }
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_file
    read_cell_libraries $corner 0
    read_liberty $lib_file

    # Pins of the abstract against those of the model
    set master [[ord::get_db] findMaster mru]
    set model [get_lib_cells -quiet */mru]
    if {$master eq "NULL" || [llength $model] != 1} {
        report 0 "$mode $corner cells" "mru in the LEF: [expr {$master ne "NULL"}], in the Liberty: [llength $model]"
        finish
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    # Buses come as one port and a port per bit
    set lib_ports {}
    foreach port [get_lib_pins -of_objects $model] {
        dict set lib_ports [get_name $port] $port
    }
    set lib_pins {}
    dict for {name port} $lib_ports {
        if {[regexp {\[\d+\]$} $name] || ![dict exists $lib_ports "$name\[0\]"]} {
            dict set lib_pins $name [get_property $port direction]
        }
    }
    set lef_only [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
    set lib_only [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
    set turned [lmap name [dict keys $lef_pins] {
        expr {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne [dict get $lef_pins $name] ? $name : [continue]}
    }]
    report [expr {![llength $lef_only] && ![llength $lib_only] && ![llength $turned]}] "$mode $corner ports" \
        "[dict size $lef_pins] in the LEF, [dict size $lib_pins] in the Liberty; LEF only: [lrange $lef_only 0 9],\
         Liberty only: [lrange $lib_only 0 9], direction differs: [lrange $turned 0 9]"

    set missing_clocks {}
    foreach clock [dict keys $clock_periods] {
        if {![dict exists $lib_ports $clock] || ![get_property [dict get $lib_ports $clock] is_clock]} {
            lappend missing_clocks $clock
        }
    }
    report [expr {![llength $missing_clocks]}] "$mode $corner clock pins" \
        "[dict keys $clock_periods] must be clock pins of the model; not: $missing_clocks"

    # Top netlist: every pin of the abstract on a port of the same name
    set widths {}
    foreach {name direction} $lef_pins {
        set base $name
        set width 0
        regexp {^(.*)\[(\d+)\]$} $name -> base width
        set width [expr {$base eq $name ? 0 : $width + 1}]
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
            dict set widths $base $width
        }
        dict set directions $base $direction
    }
    set top_file $output_dir/mru_top_${mode}_$corner.v
    set file [open $top_file w]
    puts $file "// Written by scripts/handoff_check.tcl from $lef_file"
    puts $file "module mru_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $base] $range$base;"
    }
    puts $file "  mru u_mru ([join [lmap base [dict keys $widths] { string cat .$base ($base) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top_file
    if {[catch {tee -variable text [list link_design mru_top]} error] || [llength [message_lines $text]]} {
        report 0 "$mode $corner link" "[message_lines $text] $error"
        finish
    }

    # Clocks at the top, propagated as after its own tree, and 4 fF on
    # every output as in the block's SDC
    foreach {clock period} $clock_periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    if {[dict size $clock_periods] > 1} {
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clock_periods] { list -group $clock }]]
    }
    set_load 4 [all_outputs]

    # The models' clock-to-output arcs carry no derate, but their setup and
    # hold arcs do. The top derates by 5% as the block's SDC does, which
    # gives the block's own clock-to-output figures.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # Each port against each clock in turn, with nothing outside the block:
    # an input's setup and hold requirement and an output's clock-to-output
    # delay, from the clock pin
    set inputs [lmap port [all_inputs] { expr {[get_name $port] in [dict keys $clock_periods] ? [continue] : $port} }]
    set outputs [all_outputs]
    set timing {}
    set one_sided {}
    foreach {clock period} $clock_periods {
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port [concat $inputs $outputs] {
            set name [get_name $port]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {$late > 1e20 && $early > 1e20} {
                continue
            }
            if {$late > 1e20 || $early > 1e20} {
                lappend one_sided $name
            } elseif {[get_property $port direction] eq "input"} {
                dict lappend timing $name [list $clock input [expr {$period - $late}] [expr {-$early}]]
            } else {
                dict lappend timing $name [list $clock output [expr {$period - $late}] $early]
            }
        }
        unset_input_delay -clock $clock $inputs
        unset_output_delay -clock $clock $outputs
    }

    set without [lmap port [concat $inputs $outputs] {
        set name [get_name $port]
        expr {[dict exists $timing $name] || $name in $static_ports ? [continue] : $name}
    }]
    set data_inputs [llength [lmap port $inputs { expr {[get_name $port] in $static_ports ? [continue] : $port} }]]
    report [expr {![llength $without] && ![llength $one_sided]}] "$mode $corner arcs" \
        "$data_inputs inputs must have setup and hold, [llength $outputs] outputs clock-to-output at max and min;\
         without: [llength $without] [lrange $without 0 9], one of the two only: [llength $one_sided] [lrange $one_sided 0 9]"
    set with_static [lmap name $static_ports { expr {[dict exists $timing $name] ? $name : [continue]} }]
    puts "NOTE $mode $corner: [join $static_ports {, }] carry no arc in this mode ([llength $with_static] do: $with_static)"

    # Port table, buses and planes merged
    set groups {}
    dict for {name entries} $timing {
        set group [regsub {^pl\d_} [regsub {\[\d+\]$} $name ""] "pl*_"]
        foreach entry $entries {
            lassign $entry clock direction late early
            set key [list $group $clock $direction]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 $late $early]
            }
            lassign [dict get $groups $key] count worst_late worst_early
            if {$direction eq "input"} {
                dict set groups $key [list [incr count] [expr {max($worst_late, $late)}] [expr {max($worst_early, $early)}]]
            } else {
                dict set groups $key [list [incr count] [expr {max($worst_late, $late)}] [expr {min($worst_early, $early)}]]
            }
        }
    }
    puts [format "  | %-18s %-9s %5s  %s" "ports ($mode $corner)" clock count "ps from the clock pin"]
    foreach key [lsort -index 0 [dict keys $groups]] {
        lassign $key group clock direction
        lassign [dict get $groups $key] count late early
        if {$direction eq "input"} {
            set figures [format "setup %7.1f   hold %7.1f" $late $early]
        } else {
            set figures [format "clock-to-output max %7.1f  min %7.1f" $late $early]
        }
        puts [format "  | %-18s %-9s %5d  %s" $group $clock $count $figures]
    }

    # Per-port table. The fast model must be faster at every output than the
    # slow one: a fast model written with the slow corner loaded is not.
    set file [open $output_dir/ports_${mode}_$corner.txt w]
    dict for {name entries} $timing {
        foreach entry $entries {
            puts $file "$name $entry"
        }
    }
    close $file
    if {$corner eq "fast"} {
        set slow_file $output_dir/ports_${mode}_slow.txt
        if {![file exists $slow_file]} {
            report 0 "$mode corners" "no slow table $slow_file to compare with"
            finish
        }
        set slow {}
        set file [open $slow_file]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 5 && [lindex $line 2] eq "output"} {
                dict set slow [lindex $line 0] [lrange $line 3 4]
            }
        }
        close $file
        set compared 0
        set not_faster {}
        dict for {name entries} $timing {
            foreach entry $entries {
                lassign $entry clock direction late early
                if {$direction ne "output"} continue
                if {![dict exists $slow $name]} {
                    lappend not_faster $name
                    continue
                }
                lassign [dict get $slow $name] slow_late slow_early
                incr compared
                if {$late >= $slow_late || $early >= $slow_early} {
                    lappend not_faster $name
                }
            }
        }
        report [expr {$compared > 0 && ![llength $not_faster]}] "$mode corners" \
            "$compared outputs compared, fast clock-to-output below slow at max and min;\
             not: [llength $not_faster] [lrange $not_faster 0 9]"
    }
    finish
}

# Constraints of one mode against the hand-off netlist. The budgets count
# from the mean register clock arrival, as in the block's own timing.
if {$check eq "sdc"} {
    set mode [setting MRU_MODE]
    set sdc_file [setting MRU_SDC]
    read_netlist [setting MRU_NETLIST] slow
    set ::clock_tree_built 1
    if {![file exists $sdc_file]} {
        report 0 "sdc $mode" "no file $sdc_file"
        finish
    }
    set failed [catch {tee -variable text [list read_sdc $sdc_file]} error]
    set messages [message_lines $text]
    report [expr {!$failed && ![llength $messages]}] "sdc $mode" \
        "[file tail $sdc_file] read with [llength $messages] warnings or errors[expr {$failed ? ", stopped: $error" : ""}]\
         [lrange $messages 0 4]"
    report [expr {[llength [all_clocks]] > 0}] "sdc $mode clocks" \
        [join [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }] ", "]
    finish
}

# Parasitics of one corner against the hand-off netlist
if {$check eq "spef"} {
    set corner [setting MRU_CORNER]
    set spef_file [setting MRU_SPEF]
    read_netlist [setting MRU_NETLIST] $corner
    if {![file exists $spef_file]} {
        report 0 "spef $corner" "no file $spef_file"
        finish
    }
    set failed [catch {tee -variable text [list read_spef $spef_file]} error]
    set messages [message_lines $text]
    report [expr {!$failed && ![llength $messages]}] "spef $corner read" \
        "[file tail $spef_file] with [llength $messages] warnings or errors[expr {$failed ? ", stopped: $error" : ""}]\
         [lrange $messages 0 4]"

    tee -quiet -variable text [list report_parasitic_annotation -report_unannotated]
    set unannotated {}
    set partial {}
    set counts {}
    set list ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            dict set counts full $count
            set list unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            dict set counts partial $count
            set list partial
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne ""} {
            lappend $list $name
        } elseif {[string trim $line] ne ""} {
            report 0 "spef $corner annotation" "unread line '$line'"
        }
    }
    if {[dict size $counts] != 2 || [dict get $counts full] != [llength $unannotated]
        || [dict get $counts partial] != [llength $partial]} {
        report 0 "spef $corner annotation" "report_parasitic_annotation not understood: $counts"
        finish
    }

    # A driver whose net has no load has one pin and no wire, so there is
    # nothing to extract; those are counted apart
    set loadless {}
    set missing {}
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : -1}]
        if {[llength $pin] && $loads == 0 && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            dict incr loadless "$cell/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
        } else {
            lappend missing $name
        }
    }
    set loadless_count [tcl::mathop::+ 0 {*}[dict values $loadless]]
    report [expr {![llength $missing] && ![llength $partial]}] "spef $corner annotation" \
        "[llength $missing] drivers without and [llength $partial] with partial parasitics [lrange [concat $missing $partial] 0 9];\
         $loadless_count drivers of nets with no load have none ($loadless)"
    finish
}

# The routed database, read by the layout tool, against the hand-off DEF
if {$check eq "odb"} {
    set odb_file [setting MRU_ODB]
    set def_file [setting MRU_DEF]
    set def_counts {}
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            dict set def_counts die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^(COMPONENTS|SPECIALNETS|NETS) (\d+) ;} $line -> section count]} {
            dict set def_counts $section $count
            if {$section eq "NETS"} break
        }
    }
    close $file
    if {[dict size $def_counts] != 4} {
        report 0 odb "DIEAREA, COMPONENTS, SPECIALNETS or NETS not found in $def_file"
        finish
    }
    # The database holds the supply nets among its nets
    dict set def_counts NETS [expr {[dict get $def_counts NETS] + [dict get $def_counts SPECIALNETS]}]
    dict unset def_counts SPECIALNETS
    if {[catch {read_db $odb_file} error]} {
        report 0 odb "$odb_file not read: $error"
        finish
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set odb_counts [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        COMPONENTS [llength [$block getInsts]] NETS [llength [$block getNets]]]
    report [expr {[$block getName] eq "mru" && $odb_counts eq $def_counts}] odb \
        "block [$block getName], die, instances and nets $odb_counts, DEF $def_counts"
    finish
}

puts "FAIL setup: MRU_CHECK is liberty, sdc, spef or odb, not $check"
exit 1
