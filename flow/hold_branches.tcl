# Hold buffers off the paths that set the setup slack
#
# Hold repair buffers a net for the short paths through it, and a path near
# the worst setup slack that shares the net pays for the buffer as well. Here
# each hold buffer on such a path hands the path's loads back to its input
# net. An endpoint that this leaves short of its hold margin is padded on a
# pin of its own hold path that no setup-critical path passes, so that the
# buffer sits on the short path's branch. Where the short path has no such
# pin, the buffer stays where it was, and the reason goes to the record.

proc hold_branch_ps {value} {
    format %.1f $value
}

proc hold_branch_pin_slack {pin side} {
    set value [get_property [get_pins $pin] slack_$side]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "NA"}
}

proc hold_branch_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hold_branch_is_buffer {name} {
    regexp {^hold[0-9]+$} $name
}

# Estimates again after a change of the netlist. On global routes an
# incremental route must be open: the changed nets are routed first, since
# they have no route to estimate from, and a new one is opened.
proc hold_branch_update {} {
    if {$::hold_branch_routes} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

# Hold buffers on setup paths within the limit, worst first. Paths from an
# input pin are left out: at 0.800 ns the plane data pins' paths to
# entry_data lie in the window, and a hold buffer there pads the pin's only
# path to its flop, so there is no branch to move it to.
proc hold_branch_candidates {limit} {
    set corner [sta::find_corner slow]
    set options [expr {$corner eq "NULL" ? {} : [list -corner $corner]}]
    set found {}
    set ::hold_branch_port_paths 0
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $limit -sort_by_slack {*}$options] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} {
            incr ::hold_branch_port_paths
            continue
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
            set name [get_full_name [$pin instance]]
            if {[hold_branch_is_buffer $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Hold slack and margin of an endpoint
proc hold_branch_hold {endpoint margins} {
    set path [lindex [sta::find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 \
        -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set kind [hold_path_kind [get_property $path startpoint] [get_property $path endpoint]]
    set margin [expr {[dict exists $margins $kind] ? [dict get $margins $kind] : [dict get $margins default]}]
    list [sta::time_sta_ui [$path slack]] $margin $path
}

# Pin of a hold path where a buffer delays no setup-critical path: of the
# pins outside the window, the one with the most setup slack, which is often
# the short path's own input to the logic it shares. The loads handed back
# and the pins in crowded, where a buffer brought its paths into the window,
# are left out. Returns the pin, or nothing and the reason.
proc hold_branch_pick {path limit moved crowded} {
    set block [ord::get_db_block]
    set outside 0
    set candidates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
        set name [get_full_name $pin]
        set slack [hold_branch_pin_slack $name max]
        if {$name in $moved || $slack eq "NA" || $slack <= $limit} continue
        incr outside
        set iterm [$block findITerm $name]
        if {$name ni $crowded && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
            lappend candidates [list $name $slack]
        }
    }
    if {[llength $candidates]} {
        set best [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]] 0]
        return [list [lindex $best 0] ""]
    }
    if {$outside} {
        return [list "" "no pin of the short path keeps its setup slack outside the window with a buffer"]
    }
    return [list "" "every pin of the short path is on a setup-critical path as well"]
}

proc hold_branch_remove {inst} {
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}

# Pad out again, loads back on its input
proc hold_branch_unpad {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    hold_branch_remove $inst
}

# One hold buffer off the setup-critical loads
proc hold_branch_move {name limit margins} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        return [list kept "$name drives a port"]
    }
    if {[$input isDoNotTouch] || [$output isDoNotTouch]} {
        return [list kept "$name is on a net kept as it is"]
    }
    set critical {}
    set others {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set slack [hold_branch_pin_slack [hold_branch_name $iterm] max]
        if {$slack ne "NA" && $slack <= $limit} {
            lappend critical $iterm
        } else {
            lappend others [hold_branch_name $iterm]
        }
    }
    if {![llength $critical]} {
        return [list skipped "$name is no longer on a setup-critical path"]
    }
    set moved [lsort [lmap iterm $critical {hold_branch_name $iterm}]]
    set setup_before [hold_branch_pin_slack [lindex $moved 0] max]

    # Endpoints behind the loads, with their hold slack
    set before {}
    foreach pin [get_fanout -from [get_pins $moved] -endpoints_only] {
        set slack [hold_branch_pin_slack [get_full_name $pin] min]
        if {$slack ne "NA"} {
            dict set before [get_full_name $pin] $slack
        }
    }

    foreach iterm $critical {
        $iterm disconnect
        $iterm connect $input
    }
    hold_branch_update

    # Pads on the short paths' branches until every endpoint is back at its
    # margin, or at the slack it had if that was less
    set pads {}
    set crowded {}
    for {set round 1} {1} {incr round} {
        set short {}
        set branches {}
        set reason ""
        foreach endpoint [lsort [dict keys $before]] {
            lassign [hold_branch_hold $endpoint $margins] slack margin path
            if {$slack eq ""} continue
            set need [expr {min($margin, [dict get $before $endpoint])}]
            if {$slack >= $need - 0.05} continue
            lappend short [format "%s %s/%s" $endpoint [hold_branch_ps $slack] [hold_branch_ps $need]]
            lassign [hold_branch_pick $path $limit $moved $crowded] pin why
            if {$pin eq ""} {
                set reason $why
            } else {
                dict lappend branches [[[$block findITerm $pin] getNet] getName] $pin
            }
        }
        if {![llength $short] || $reason ne ""} break
        if {$round > 6} {
            set reason "six rounds of padding fell short"
            break
        }
        set added {}
        dict for {net pins} $branches {
            set pad [insert_buffer -buffer_cell $::hold_branch_cell -load_pins [lsort -unique $pins] \
                -buffer_name hold -net_name hold_branch]
            lappend added [get_full_name $pad]
        }
        hold_branch_update

        # A buffer that brings its own loads into the window comes out again,
        # and its loads are not tried again
        set removed 0
        foreach pad $added {
            if {[hold_branch_pin_slack $pad/Y max] > $limit} {
                lappend pads $pad
                continue
            }
            foreach iterm [[[[$block findInst $pad] findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend crowded [hold_branch_name $iterm]
                }
            }
            hold_branch_unpad $pad
            incr removed
        }
        if {$removed} {
            hold_branch_update
        }
    }
    # No way found: everything back as it was
    if {[llength $short]} {
        foreach pad [lreverse $pads] {
            hold_branch_unpad $pad
        }
        foreach iterm $critical {
            $iterm disconnect
            $iterm connect $output
        }
        hold_branch_update
        return [list kept "$name before [join $moved { }]: $reason ([join $short {, }])"]
    }

    # Record line
    set removed 0
    if {![llength $others]} {
        hold_branch_remove $inst
        hold_branch_update
        set removed 1
    }
    set setup_after [hold_branch_pin_slack [lindex $moved 0] max]
    set line "$name: [join $moved { }] moved to [$input getName], setup there [hold_branch_ps $setup_before] -> [hold_branch_ps $setup_after] ps"
    if {$removed} {
        append line ", buffer removed"
    } else {
        append line ", buffer keeps [join $others { }]"
    }
    foreach pad $pads {
        set loads {}
        foreach iterm [[[[$block findInst $pad] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [hold_branch_name $iterm]
            }
        }
        append line ", $pad before [join [lsort $loads] { }]"
    }
    return [list moved $line [llength $pads]]
}

# margins: kind of path to hold margin in ps, as for repair_hold_by_kind
proc move_hold_buffers_off_setup {margins stage} {
    set ::hold_branch_routes [expr {$stage eq "grt"}]
    set ::hold_branch_cell BUFx2_ASAP7_75t_R
    set window $::env(MRU_HOLD_BRANCH_WINDOW)
    set record [open $::env(REPORTS_DIR)/hold_branches_$stage.txt w]
    hold_branch_update

    # Each pass takes the window from the worst slack as it then stands
    set kept {}
    set moves 0
    set pads 0
    for {set pass 1} {$pass <= 5} {incr pass} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set limit [expr {$worst + $window}]
        set buffers {}
        foreach name [hold_branch_candidates $limit] {
            if {![dict exists $kept $name]} {
                lappend buffers $name
            }
        }
        set line "pass $pass: worst setup [hold_branch_ps $worst] ps, [llength $buffers] hold buffers within [hold_branch_ps $limit] ps,\
            $::hold_branch_port_paths paths from input pins left out"
        puts "Hold branches: $line"
        puts $record $line
        if {![llength $buffers]} break
        foreach name $buffers {
            if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
            lassign [hold_branch_move $name $limit $margins] outcome line count
            if {$outcome eq "moved"} {
                incr moves
                incr pads $count
            } elseif {$outcome eq "kept"} {
                dict set kept $name $line
            }
            puts "Hold branches: $outcome $line"
            puts $record "$outcome $line"
        }
    }

    # Summary, and a stop for a buffer left in the window without a reason
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set remaining [hold_branch_candidates [expr {$worst + $window}]]
    set line "moved $moves, padded $pads, kept [dict size $kept]; worst setup [hold_branch_ps $worst] ps,\
        hold buffers within $window ps of it: [expr {[llength $remaining] ? [join $remaining { }] : "none"}]"
    puts "Hold branches: $line"
    puts $record $line
    close $record
    foreach name $remaining {
        if {![dict exists $kept $name]} {
            error "hold branches: $name is still on a setup path within $window ps of the worst"
        }
    }
}
