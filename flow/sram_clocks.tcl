# SRAM clock pins back on the tree, each from a leaf of its own beside the pin

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Nets of a regional branch down to its local gates, and the flops below it
# through them
proc branch {net above flops} {
    upvar $above nets $flops clocked
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clock_sram* [$inst getName]]} {
            continue
        } elseif {[string match BUF* $master]} {
            branch [[$inst findITerm Y] getNet] nets clocked
        } elseif {[string match ICG* $master]} {
            below_gate [[$inst findITerm GCLK] getNet] clocked
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend clocked "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
proc below_gate {net flops} {
    upvar $flops clocked
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            below_gate [[$inst findITerm Y] getNet] clocked
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend clocked "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set leaf_cell BUFx4f_ASAP7_75t_SL
set repeater_cell BUFx24_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_SL
set stage_um 80.0
set max_pads 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach {name gate} $::mru_sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y
    set nets {}
    set flops {}
    branch [[[$block findInst $gate] findITerm GCLK] getNet] nets flops
    if {![llength $flops]} {
        error "SRAM clocks: $gate clocks no flop"
    }
    set target [expr {[tcl::mathop::+ {*}[lmap flop $flops { late_arrival $flop }]] / double([llength $flops])}]

    # The nearest buffer-driven branch net whose driver leaves 40 ps for
    # the leaf and its repeaters, else the earliest one
    set tap ""
    set earliest ""
    foreach net $nets {
        set output [driver_of $net]
        if {![string match BUF* [[[$output getInst] getMaster] getName]]} continue
        set arrival [late_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"]
        lassign [$output getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$earliest eq "" || $arrival < $earliest_arrival} {
            set earliest [list $net $distance $x $y]
            set earliest_arrival $arrival
        }
        if {$arrival > $target - 40.0} continue
        if {$tap eq "" || $distance < [lindex $tap 1]} {
            set tap [list $net $distance $x $y]
        }
    }
    if {$tap eq ""} {
        set tap $earliest
    }
    if {$tap eq ""} {
        error "SRAM clocks: $gate drives no buffer for $name"
    }
    lassign $tap tap best tap_x tap_y
    $pin connect $tap
    set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins [list $name/clk] \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clock_sram -net_name clock_sram]
    set kept [list $leaf]

    # Repeaters on the straight way back to the tap, the first beside it
    set stages [expr {int(ceil([microns $best] / $stage_um))}]
    set head $leaf
    for {set step [expr {$stages - 1}]} {$step >= 1} {incr step -1} {
        set x [expr {$tap_x + ($pin_x - $tap_x) * $step / double($stages)}]
        set y [expr {$tap_y + ($pin_y - $tap_y) * $step / double($stages)}]
        set head [insert_buffer -buffer_cell $repeater_cell -load_pins [list [get_full_name $head]/A] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_sram_repeater -net_name clock_sram]
        lappend kept $head
    }
    estimate_parasitics -placement
    set arrival [late_arrival $name/clk]

    # Pads go in front of the leaf one at a time, and the last one comes
    # out again if it took the pin further from the mean
    set pads 0
    while {$pads < $max_pads && $arrival < $target} {
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list [get_full_name $leaf]/A] \
            -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clock_sram_pad -net_name clock_sram]
        estimate_parasitics -placement
        set padded [late_arrival $name/clk]
        if {abs($padded - $target) >= abs($arrival - $target)} {
            set pad [$block findInst [get_full_name $pad]]
            set feed [[$pad findITerm A] getNet]
            set pad_net [[$pad findITerm Y] getNet]
            set leaf_input [[$block findInst [get_full_name $leaf]] findITerm A]
            $leaf_input disconnect
            $leaf_input connect $feed
            [$pad findITerm A] disconnect
            [$pad findITerm Y] disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            estimate_parasitics -placement
            set arrival [late_arrival $name/clk]
            break
        }
        lappend kept $pad
        set arrival $padded
        incr pads
    }
    foreach buffer $kept {
        set_dont_touch $buffer
    }
    set_dont_touch [get_nets -of_objects [get_pins $name/clk]]
    puts [format "SRAM clocks: %s/clk from %s (%.1f um), %d repeaters, %d pads, %.1f ps against its region's mean %.1f ps" \
        $name [$tap getName] [microns $best] [expr {$stages - 1}] $pads $arrival $target]
}
