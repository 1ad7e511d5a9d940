# Stand-in change list: nets of one unit across the east memory column

source [file join [file dirname [info script]] shapes.tcl]

foreach lef $::env(MRU_LEFS) {
    read_lef $lef
}
read_def $::env(MRU_DEF)
set block [ord::get_db_block]

set column [east_column $block $::env(MRU_COLUMN_MASTER)]
if {$column eq ""} {
    error "stand-in: no macro of master $::env(MRU_COLUMN_MASTER)"
}
lassign $column - column_x0 - column_x1 -
set unit $::env(MRU_UNIT)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Units of the named cells in a net's fan-in, four cells deep. Only
# registers, clock gates and macros keep a unit's name after synthesis, so
# the trace stops at the first named cell.
proc fanin_units {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return port
    }
    set inst [$driver getInst]
    if {[string match u_* [$inst getName]]} {
        return [lindex [split [$inst getName] .] 0]
    }
    if {$depth == 4} {
        return {}
    }
    set units {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            lappend units {*}[fanin_units [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $units]
}

# Driver west of the column, a load east of it, and only the unit's
# registers in the fan-in; reset flops may join them
set picked {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getBBox] xMax] >= $column_x0} {
        continue
    }
    set east 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getBBox] xMin] > $column_x1} {
            incr east
        }
    }
    if {$east == 0} {
        continue
    }
    set units [fanin_units $net 0]
    if {$unit ni $units || [llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $units $unit] u_resets]]} {
        continue
    }
    lappend picked [list [$net getName] [[$driver getInst] getName] $east $units]
}

set picked [lrange [lsort -index 0 $picked] 0 [expr {$::env(MRU_COUNT) - 1}]]
set out [open $::env(MRU_NETS) w]
puts $out "# Stand-in change: nets of $unit across the column, driver west and loads east"
foreach row $picked {
    lassign $row name driver east units
    puts $out $name
    puts "Stand-in net $name: driver $driver, $east loads east of the column, fan-in from $units"
}
close $out
if {[llength $picked] == 0} {
    error "stand-in: no net of $unit crosses the column"
}
