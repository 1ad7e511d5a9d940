# After the clock tree: SRAM clocks, the trunk's rule, constraints again, chains, repair

set block [ord::get_db_block]

proc input_net {inst} {
    [$inst findITerm A] getNet
}

set flow_dir [file dirname [info script]]
source $flow_dir/sram_clocks.tcl

# The trunk from the test mux to the tap, at twice the width and spacing
set trunk {}
set net [input_net [$block findInst $::mru_clock_tap]]
while {$net ne "NULL"} {
    lappend trunk $net
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [input_net $driver]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock tree: [llength $trunk] trunk nets at double width and spacing"

estimate_parasitics -placement

# Constraints again, now that port budgets can count from the tree's mean
# arrival. The port delays go first: the scan ports' are added to the
# functional ones (-add_delay), so a second reading would keep the old
# delays against the ideal clock beside the new ones.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc [file join $::env(MRU_CONSTRAINTS) mru_flow.sdc]

# Plane receive data
# Without the ring entries' load multiplexers, the paths from these pins to
# the entries are the block's shortest. Each pin's entry loads get a buffer of
# their own after the branch to the framing decode, and the net before it is
# kept, so that hold repair pads only the entry side and the framing path,
# the slowest from these pins, stays as short as placement made it.
set receive_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^pl[0-3]_rx_data} [$bterm getName]]} continue
    set port_buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    # Placement's repair may have put an inverter pair in place of the buffer
    if {$port_buffer eq "" || ![regexp {^(BUF|INV)} [[$port_buffer getMaster] getName]]} {
        error "receive data: [$bterm getName] has no port buffer"
    }
    set kept {}
    set entries 0
    set nets [list [[$port_buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend kept $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match *entry_data* [$load getName]]} {
                lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
        if {[llength $loads]} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
                -buffer_name receive_entry -net_name receive_entry
            incr entries [llength $loads]
            incr receive_buffers
        }
    }
    if {$entries != 4} {
        error "receive data: [$bterm getName] reaches $entries ring entries, not 4"
    }
    foreach net $kept {
        $net setDoNotTouch 1
    }
}
puts "Receive data: $receive_buffers buffers after the framing branch"

# Chains along the tree, then repair: setup first, hold by kind of path,
# hold buffers off the setup-critical paths
source $flow_dir/scan_restitch.tcl
estimate_parasitics -placement
repair_timing_helper -setup
source $flow_dir/hold_kinds.tcl
repair_hold_by_kind $::env(MRU_HOLD_MARGINS_CTS) $::env(SETUP_SLACK_MARGIN)
source $flow_dir/hold_branches.tcl
move_hold_buffers_off_setup $::env(MRU_HOLD_MARGINS_CTS) cts
detailed_placement
check_placement -verbose
