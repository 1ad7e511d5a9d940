# Buffers between the plane receive data pins and their loads, before and
# after the branch to the framing decode
#
#   MRU_DB=build/flow/6_final.odb openroad -exit scripts/receive_buffers.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc give_up {message} {
    puts "FAIL receive buffers: $message"
    exit 1
}

set db_file [setting MRU_DB $root/build/flow/6_final.odb]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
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

# Ring entry flops and other loads below a net, through buffers and
# inverters, and through a cell whose output reaches ring entries alone (the
# load multiplexer of release 1.1)
proc loads_below {net} {
    if {[info exists ::below($net)]} {
        return $::below($net)
    }
    set entries {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match *entry_data* [$inst getName]]} {
            lappend entries [$inst getName]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [loads_below [$output getNet]] more_entries more_others
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || ([llength $more_entries] && !$more_others)} {
                lappend entries {*}$more_entries
                incr others $more_others
            } else {
                incr others
            }
        } else {
            incr others
        }
    }
    set ::below($net) [list [lsort -unique $entries] $others]
}

# Each buffer below a pin is before the branch when the framing decode also
# lies below it, else after it
proc count_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lassign [loads_below $output] entries others
        set place [expr {$others ? "before" : "after"}]
        set kind [expr {[string match hold* [$inst getName]] ? "hold" : ([string match receive_entry* [$inst getName]] ? "receive" : "other")}]
        incr ::count($place,$kind)
        count_buffers $output
    }
}

set pins 0
set branched 0
foreach place {before after} {
    foreach kind {hold receive other} {
        set count($place,$kind) 0
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^pl[0-3]_rx_data} [$bterm getName]]} continue
    incr pins
    lassign [loads_below [$bterm getNet]] entries others
    if {[llength $entries] != 4} {
        give_up "[$bterm getName] reaches [llength $entries] ring entries, not 4"
    }
    if {$others} {
        incr branched
    }
    count_buffers [$bterm getNet]
}
if {$pins != 1024} {
    give_up "$pins plane receive data pins, not 1024"
}

puts "Receive data buffers of [$block getName] from $db_file, $pins pins, $branched with a framing branch"
puts [format "%-28s %8s %8s %8s" "" hold receive other]
foreach place {before after} {
    puts [format "%-28s %8d %8d %8d" "$place the framing branch" $count($place,hold) $count($place,receive) $count($place,other)]
}
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr total
    }
}
puts "Hold buffers in the layout: $total"
