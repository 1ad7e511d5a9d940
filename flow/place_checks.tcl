# Stop the flow at global placement on timing gaps, illegal macros and open supplies

set block [ord::get_db_block]
set faults {}

# Endpoints and ports without constraints
set report $::env(REPORTS_DIR)/3_place_checks.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set stream [open $report]
set gaps {}
# A library message that the timer prints while it checks (such as STA-1122
# on a cell's table) lands in the report too; it is shown, not counted.
foreach line [split [read $stream] \n] {
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
        puts "Placement checks: not a constraint gap: $line"
    } elseif {[string trim $line] ne ""} {
        lappend gaps $line
    }
}
close $stream
set gaps [join $gaps \n]
if {$gaps ne ""} {
    lappend faults "constraints: see $report"
    puts $gaps
}

# Macros: placed, upright, on the grid, inside the core, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name reaches outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supply pins of every instance on a net of their kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins not on a supply net"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "PLACE CHECK FAIL: $fault"
    }
    error "placement checks failed"
}
puts "PLACE CHECK PASS: constraints, [llength $macros] macros, supplies"
