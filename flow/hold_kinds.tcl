# Hold repair with a margin for each kind of path
#
# The margins differ because the flow's parasitic estimates differ from
# extraction by kind of path (doc/plan.rst, Hold repair and chain order).
# Each kind is repaired in a pass of its own, with the endpoints of every
# other kind held out by a hold-only false path for that pass alone.

proc hold_db_inst {pin} {
    sta::sta_to_db_inst [$pin instance]
}

proc hold_leaf_net {inst} {
    set clock [$inst findITerm CLK]
    expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}
}

# Kind of the worst hold path from a startpoint to an endpoint
proc hold_path_kind {start end} {
    if {[$end is_top_level_port]} {
        return output_port
    }
    set capture [hold_db_inst $end]
    if {[[$capture getMaster] isBlock]} {
        return sram
    }
    set pin_name [lindex [split [get_full_name $end] /] end]
    if {[$start is_top_level_port]} {
        if {$pin_name eq "SI"} {
            return scan_head
        }
        set port [get_full_name $start]
        if {[string match pl*_rx_* $port]} {
            return receive_pin
        }
        return [expr {[string match pt_in* $port] ? "passthrough_in" : "input_port"}]
    }
    set launch [hold_db_inst $start]
    if {$pin_name eq "SI"} {
        return [expr {[hold_leaf_net $launch] eq [hold_leaf_net $capture] ? "scan_within" : "scan_across"}]
    }
    if {[[$launch getMaster] isBlock]} {
        return sram_to_flop
    }
    return flop_to_flop
}

# Endpoints within a slack limit, as a dict from kind to pins
proc hold_endpoints {limit} {
    set kinds {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $limit] {
        dict lappend kinds [hold_path_kind [get_property $end startpoint] [get_property $end endpoint]] \
            [get_property $end endpoint]
    }
    return $kinds
}

# margins: kind to margin in ps, with "default" for kinds not named
proc repair_hold_by_kind {margins setup_margin} {
    # Hold delay from the kit's delay cells: one HB cell stands for two to
    # four BUFx2 on a receive pin's path, for less power. Only hold repair
    # may take them, and not in front of an SRAM pin, whose load gave an HB
    # cell up to 0.19 ns of slew at SS against the 0.15 ns limit.
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
    set highest [tcl::mathfunc::max {*}[dict values $margins]]
    set kinds [hold_endpoints $highest]
    dict for {kind pins} $kinds {
        set margin [expr {[dict exists $margins $kind] ? [dict get $margins $kind] : [dict get $margins default]}]
        set others {}
        dict for {other other_pins} $kinds {
            if {$other ne $kind} {
                lappend others {*}$other_pins
            }
        }
        puts [format "Hold repair: %d %s endpoints within %.1f ps, margin %.1f ps" \
            [llength [dict get $kinds $kind]] $kind $highest $margin]
        if {[llength $others]} {
            set_false_path -hold -to $others
        }
        if {$kind eq "sram"} {
            set_dont_use $delay_cells
        } else {
            unset_dont_use $delay_cells
        }
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
        if {[llength $others]} {
            unset_path_exceptions -hold -to $others
        }
    }
    set_dont_use $delay_cells
}
