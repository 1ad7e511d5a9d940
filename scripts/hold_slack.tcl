# Hold slack at the fast corner of every endpoint within reach of a limit, by kind of path
#
#   MRU_DB=build/flow/6_final.odb MRU_MODE=func MRU_PARASITICS=placement \
#     MRU_OUT=hold.tsv openroad -exit scripts/hold_slack.tcl
#
# MRU_MODE is func or shift (sign-off's constraints of the mode, the fast
# corner alone, as sign-off times it) or flow (the flow's constraints with
# both corners loaded, as the flow's repair sees them). MRU_PARASITICS is
# placement or global_route (the flow's estimates) or a SPEF file.

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc give_up {message} {
    puts "FAIL hold slack: $message"
    exit 1
}
set db_file [setting MRU_DB $root/build/flow/6_final.odb]
set mode [setting MRU_MODE func]
set parasitics [setting MRU_PARASITICS placement]
set out_file [setting MRU_OUT hold_slack.tsv]
set slack_limit [setting MRU_SLACK_LIMIT_PS 150]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {$mode ni {func shift flow}} {
    give_up "unknown mode $mode"
}

# Libraries
set corners [expr {$mode eq "flow" ? {slow fast} : {fast}}]
set corner_tag {slow SS fast FF}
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

# Layout and constraints
if {![file exists $db_file]} {
    give_up "no layout at $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(MRU_CONSTRAINTS) $root/constraints
read_sdc $root/constraints/mru_$mode.sdc

# Parasitics
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {![grt::have_routes]} {
        set_thread_count [setting MRU_THREADS 4]
        set_routing_layers -signal M2-M7 -clock M5-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        source $root/flow/pre_global_route.tcl
        global_route -allow_congestion
    }
    estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
    read_spef -corner fast $parasitics
} else {
    give_up "no parasitics $parasitics"
}
puts "Common clock path removal: [sta::crpr_enabled]"

# Kind of path at an endpoint, as the flow's hold repair sorts them
source $root/flow/hold_kinds.tcl

# Worst hold path to every endpoint within the limit
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_limit -sort_by_slack]
if {![llength $ends]} {
    give_up "no hold path within $slack_limit ps"
}
set out [open $out_file w]
puts $out "endpoint\tstartpoint\tkind\tslack_ps"
set counts {}
foreach end $ends {
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set kind [hold_path_kind $start_pin $end_pin]
    dict incr counts $kind
    puts $out [format "%s\t%s\t%s\t%.2f" [get_full_name $end_pin] [get_full_name $start_pin] $kind \
        [sta::time_sta_ui [$end slack]]]
}
close $out
dict for {kind count} $counts {
    puts [format "%-14s %6d" $kind $count]
}
puts "Hold slack: [llength $ends] endpoints within $slack_limit ps written to $out_file"
