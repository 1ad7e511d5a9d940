# Hold slack and delay of every hold buffer in one mode at one corner, on
# extracted parasitics, for the trim of hold buffers after routing
#
#   MRU_DB=round.odb MRU_SPEF=round.spef MRU_MODE=func MRU_CORNER=fast \
#     MRU_OUT=func_fast.tsv openroad -exit flow/hold_trim_view.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $::env(MRU_CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
    }
}
foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MRU_DB)
set ::clock_tree_built 1
set ::env(MRU_CONSTRAINTS) $root/constraints
# Parasitics before the constraints, as sign-off reads them: the port
# budgets count from the register nearest the mean clock arrival, and read
# first the constraints picked it on arrivals without wires, which put the
# port paths up to 30 ps away from sign-off's view.
read_spef $::env(MRU_SPEF)
read_sdc $root/constraints/mru_$::env(MRU_MODE).sdc

# Worst hold slack through each buffer's output, and the buffer's own early
# delay, the least over both edges
proc early {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            lappend times $value
        }
    }
    return $times
}
set out [open $::env(MRU_OUT) w]
puts $out "buffer\tslack_ps\tdelay_ps"
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set output [get_pins [$inst getName]/Y]
    set slack [get_property $output slack_min]
    set arrival_in [early [get_pins [$inst getName]/A]]
    set arrival_out [early $output]
    if {![string is double -strict $slack] || [llength $arrival_in] != 2 || [llength $arrival_out] != 2} {
        set slack NA
        set delay NA
    } else {
        set delay [expr {min([lindex $arrival_out 0] - [lindex $arrival_in 0], [lindex $arrival_out 1] - [lindex $arrival_in 1])}]
        set slack [format %.2f $slack]
        set delay [format %.2f $delay]
    }
    puts $out "[$inst getName]\t$slack\t$delay"
    incr buffers
}
close $out

# Endpoints below the bound, for the last hold fix: whether the path starts
# at an input pin, and the endpoint's setup slack in this view
set out [open $::env(MRU_OUT).short w]
puts $out "instance\tpin\tslack_ps\tport\tsetup_ps"
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $::env(MRU_HOLD_FIX_BOUND)] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL"} continue
    set port [expr {[[get_property $path startpoint] is_top_level_port] ? 1 : 0}]
    set setup [get_property [get_property $path endpoint] slack_max]
    set setup [expr {[string is double -strict $setup] ? [format %.2f $setup] : "NA"}]
    puts $out "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[format %.2f [get_property $path slack]]\t$port\t$setup"
}
close $out
puts "Hold trim view $::env(MRU_MODE) $::env(MRU_CORNER): $buffers hold buffers"
