# Hold buffers of a mru layout by what they protect, held to a limit
#
#   MRU_DB=build/flow/6_final.odb MRU_HOLD_LIMIT=N openroad -exit scripts/hold_buffers.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc give_up {message} {
    puts "FAIL hold buffers: $message"
    exit 1
}

set db_file [setting MRU_DB $root/build/flow/6_final.odb]
set limit [setting MRU_HOLD_LIMIT ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {![string is digit -strict $limit]} {
    give_up "limit '$limit' (MRU_HOLD_LIMIT) is not a count"
}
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
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    give_up "no cells in $db_file"
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc is_hold {inst} {
    expr {[info exists ::hold([$inst getName])]}
}
proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    return NULL
}

# The driver of a net: {port NAME}, {cell INST PIN} or {none}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return none
}

# The source of a net behind any buffers and inverters that are not hold buffers
proc source_of {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "cell"} {
            return $driver
        }
        set inst [lindex $driver 1]
        if {[is_hold $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set input [signal_pin $inst Input]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    give_up "a loop of buffers drives net [$net getName]"
}

# Hold buffers by name. Any other buffer named hold* counts once it is found
# in a string with them.
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        if {![is_buffer $inst]} {
            give_up "cannot classify $name: it is a [[$inst getMaster] getName], not a buffer"
        }
        set hold($name) 1
    } elseif {[string match hold* $name]} {
        lappend strays $inst
    }
}
set queue [lmap name [array names hold] {$block findInst $name}]
while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [list [signal_pin $inst Input] [signal_pin $inst Output]] {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set stray [$other getInst]
            set index [lsearch -exact $strays $stray]
            if {$index >= 0 && [is_buffer $stray]} {
                set hold([$stray getName]) 1
                set strays [lreplace $strays $index $index]
                lappend queue $stray
            }
        }
    }
}

# Pins of every hold buffer
foreach name [array names hold] {
    set inst [$block findInst $name]
    set input [signal_pin $inst Input]
    set output [signal_pin $inst Output]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        give_up "cannot classify $name: its input is on no net"
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        give_up "cannot classify $name: its output is on no net"
    }
    set input_net($name) [$input getNet]
    set output_net($name) [$output getNet]
}

# Continuations, and the first buffer of each string
set firsts {}
foreach name [lsort -dictionary [array names hold]] {
    set driver [driver_of $input_net($name)]
    if {[lindex $driver 0] eq "none"} {
        give_up "cannot classify $name: nothing drives its input"
    }
    if {[lindex $driver 0] eq "cell" && [is_hold [lindex $driver 1]]} {
        set kind($name) continuation
    } else {
        lappend firsts $name
    }
}

# Each string forward to its loads, which are pins of other cells or ports
set longest 0
set longest_first ""
foreach first $firsts {
    set loads {}
    set level [list $first]
    set depth 0
    while {[llength $level]} {
        incr depth
        set next {}
        foreach name $level {
            if {[info exists string_of($name)]} {
                give_up "cannot classify $name: it is in the strings of $string_of($name) and $first"
            }
            set string_of($name) $first
            foreach iterm [$output_net($name) getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_hold $inst]} {
                    lappend next [$inst getName]
                } else {
                    lappend loads [list cell $inst [[$iterm getMTerm] getName]]
                }
            }
            foreach bterm [$output_net($name) getBTerms] {
                lappend loads [list port [$bterm getName]]
            }
        }
        set level $next
    }
    if {![llength $loads]} {
        give_up "cannot classify the string of $first: it reaches no load"
    }
    if {$depth > $longest} {
        set longest $depth
        set longest_first $first
    }

    # Kind of the string, by priority
    set sram 0
    set scan_flops {}
    foreach load $loads {
        lassign $load type inst pin
        if {$type ne "cell"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set sram 1
        } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
            lappend scan_flops $inst
        }
    }
    set source [source_of $input_net($first)]
    if {$sram} {
        set kind($first) sram
    } elseif {[lindex $source 0] eq "port" && [string match pl*_rx_* [lindex $source 1]]} {
        set kind($first) receive
    } elseif {[llength $scan_flops]} {
        set kind($first) scan_across
        lassign $source type inst pin
        if {$type eq "cell" && $pin in {Q QN} && [$inst findITerm CLK] ne "NULL"} {
            set leaf [[$inst findITerm CLK] getNet]
            set same 1
            foreach flop $scan_flops {
                set clock [$flop findITerm CLK]
                if {$leaf eq "NULL" || $clock eq "NULL" || [$clock getNet] ne $leaf} {
                    set same 0
                }
            }
            if {$same} {
                set kind($first) scan_within
            }
        }
    } else {
        set kind($first) functional
    }
}
foreach name [array names hold] {
    if {![info exists string_of($name)]} {
        give_up "cannot classify $name: it is in no string, so the hold buffers form a loop"
    }
}

# Each buffer with its kind and the kind of its string, for the power split
set list_file [setting MRU_HOLD_LIST ""]
if {$list_file ne ""} {
    set handle [open $list_file w]
    puts $handle "instance\tkind\tstring"
    foreach name [lsort [array names hold]] {
        puts $handle "$name\t$kind($name)\t$kind($string_of($name))"
    }
    close $handle
}

# Table by kind
set kinds {sram receive scan_within scan_across functional continuation}
set titles {
    sram "SRAM"
    receive "receive pin"
    scan_within "scan input, within a group"
    scan_across "scan input, across groups"
    functional "functional"
    continuation "string continuation"
}
foreach key [concat $kinds total] {
    set count($key) 0
    set small($key) 0
    set delay($key) 0
    set area($key) 0.0
}
set unit [$block getDbUnitsPerMicron]
foreach name [array names hold] {
    set master [[$block findInst $name] getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    foreach key [list $kind($name) total] {
        incr count($key)
        if {[regexp {^BUFx2_} [$master getName]]} {
            incr small($key)
        } elseif {[regexp {^HB} [$master getName]]} {
            incr delay($key)
        }
        set area($key) [expr {$area($key) + $size}]
    }
}

puts "Hold buffers of [$block getName] from $db_file"
puts [format "%-28s %8s %8s %8s %8s %10s" kind count BUFx2 "HB" "BUFx3+" "area um2"]
foreach key [concat $kinds total] {
    set title [expr {$key eq "total" ? "total" : [dict get $titles $key]}]
    puts [format "%-28s %8d %8d %8d %8d %10.2f" $title $count($key) $small($key) $delay($key) \
        [expr {$count($key) - $small($key) - $delay($key)}] $area($key)]
}
if {[llength $firsts]} {
    puts "Strings: [llength $firsts], the longest $longest buffers (from $longest_first)"
} else {
    puts "Strings: 0"
}
if {[llength $strays]} {
    puts "Not counted: [llength $strays] more instances named hold*, in no string of hold buffers"
}

if {$count(total) > $limit} {
    puts "FAIL hold buffers: $count(total), limit $limit"
    exit 1
}
puts "PASS hold buffers: $count(total), limit $limit"
