# Clock tree set-up for mru, sourced before the tree is built

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock wires are estimated on M5. The platform's default for clock nets
# (51 ohm/um) is nearly three times M5's own resistance.
set_wire_rc -clock -layer M5

# core_clk runs as a trunk from the test mux to a tap point at the four
# regional gates near the die centre, where the ungated branch starts too.
# The tree is then built in one step across the gates, which balances the
# five branches at their leaves. Placement has already put the gates at the
# centre.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *u_gate_*/u_icg [string map {. /} [$inst getName]]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        lappend gates $inst
    }
}
if {[llength $gates] != 4} {
    error "clock tree: expected 4 regional gates, found [llength $gates]"
}
set tap_x0 [tcl::mathfunc::min {*}[lmap gate $gates { [$gate getBBox] xMin }]]
set tap_x1 [tcl::mathfunc::max {*}[lmap gate $gates { [$gate getBBox] xMax }]]
set tap_y0 [tcl::mathfunc::min {*}[lmap gate $gates { [$gate getBBox] yMin }]]
set tap_y1 [tcl::mathfunc::max {*}[lmap gate $gates { [$gate getBBox] yMax }]]
set die [$block getDieArea]
puts [format "Clock tap at %.2f %.2f um, die centre %.2f %.2f um" \
    [expr {($tap_x0 + $tap_x1) / 2.0 / $dbu}] [expr {($tap_y0 + $tap_y1) / 2.0 / $dbu}] \
    [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]

# The gates must share one driver at the tap, so they have one root net
set core_root [[[lindex $gates 0] findITerm CLK] getNet]
foreach gate $gates {
    if {[[$gate findITerm CLK] getNet] ne $core_root} {
        error "clock tree: [$gate getName] is not on the core_clk root net [$core_root getName]"
    }
}

# SRAM clock pins come off the tree while it is built, or the tree builder
# puts them on a macro tree of their own that is clocked apart from their
# registers. cts_post.tcl hangs each on a leaf of its own branch.
set ::mru_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set gate ""
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [lsearch -exact $gates [$driver getInst]] >= 0} {
            set gate [[$driver getInst] getName]
        }
    }
    if {$gate eq ""} {
        error "clock tree: [$inst getName] is clocked from no regional gate"
    }
    lappend ::mru_sram_clocks [$inst getName] $gate
    $pin disconnect
}
puts "Clock tree: [expr {[llength $::mru_sram_clocks] / 2}] SRAM clock pins held off the tree"

# Clock cells are SLVT where the flow loads that flavour, LVT otherwise. On
# the same placement an LVT tree ended 366 ps from the clock pin at the slow
# corner and an SLVT one 314 ps, against 350 ps allowed.
set clock_vt [expr {[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] ne "NULL" ? "SL" : "L"}]
puts "Clock tree: buffers of flavour $clock_vt"

# Ungated branch root beside the gates, driving every register that the
# core_clk root net reaches directly
set ungated {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
        lappend ungated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set free_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$clock_vt -load_pins $ungated \
    -location [list [expr {double($tap_x1) / $dbu + 0.5}] [expr {double($tap_y0) / $dbu}]] \
    -buffer_name clock_free_root -net_name clock_free]
puts "Clock tree: [llength $ungated] ungated sinks behind [get_full_name $free_root]"

# A second stage on the ungated branch. With no gate on it, the branch ran
# about 45 ps ahead of the mean arrival at the slow corner, and its port
# registers (the sprayer's credits and window returns) broke the fast
# grade's 40 ps from the mean (5% of 800 ps) by up to 4.6 ps.
set free_delay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$clock_vt -load_pins $ungated \
    -location [list [expr {double($tap_x1) / $dbu + 2.0}] [expr {double($tap_y0) / $dbu}]] \
    -buffer_name clock_free_delay -net_name clock_free_delay]
set_dont_touch $free_delay

# One tap buffer drives the four gates and the ungated root and nothing else.
# Left to itself, the tree builder pads some gates' clock pins to balance the
# branches, which spreads them by 20 ps; with the tap net fixed, the padding
# goes below the gates.
set tap_loads [lmap gate $gates { string cat [$gate getName] /CLK }]
lappend tap_loads "[get_full_name $free_root]/A"
set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$clock_vt -load_pins $tap_loads \
    -location [list [expr {double($tap_x0) / $dbu - 2.0}] [expr {double($tap_y0) / $dbu}]] \
    -buffer_name clock_tap -net_name clock_tap]
set_dont_touch $tap
set ::mru_clock_tap [get_full_name $tap]
set_dont_touch $free_root
set_dont_touch [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]

# A functional input that placement left without a buffer gets one at its
# pin (egr_ready, whose input buffer placement's repair removed).
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[regexp {^(core_clk|lnk_clk|scan_|test_mode)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name port_input -net_name port_input
    puts "Clock tree: input [$bterm getName] buffered at its pin"
    incr port_buffers
}

# Every signal port that placement buffered keeps its buffer. Timing repair
# after the tree otherwise removed the input inverter of egr_ready and hung
# its logic on the port net, which sign-off rejects. A port net is kept only
# when a buffer or inverter is its one cell, so the scan inputs, which reach
# their chains directly, still get their hold buffers.
set port_nets 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk lnk_clk scan_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "Clock tree: $port_nets port nets kept as they are"

# The lnk_clk mux stands a micron from its pin. A root buffer between them
# would only add its own delay (20 ps) to every lnk_clk register, so the pin
# net is kept as it is.
set_dont_touch [[[$block findBTerm lnk_clk] getNet] getName]

# Buffers up to BUFx24. With BUFx16 the largest, a buffer halfway down a
# large branch drove 50 fF, and the last register came 6 ps later.
set_cts_config \
    -buf_list [lmap size {12f 16f 24} { string cat BUFx $size _ASAP7_75t_ $clock_vt }] \
    -root_buf BUFx16f_ASAP7_75t_$clock_vt

# scan_clk reaches only the two test muxes. Given a tree of its own, it made
# the core_clk tree behind them later, by 16 ps at the gates and by 40 ps at
# the last register.
set_cts_config -skip_nets [[[$block findBTerm scan_clk] getNet] getName]

# Local gates
# Local gates drive their subtrees with the strength of a tree buffer. As
# the wrapper's ICGx1 each took 26 ps to drive the root buffer below it.
set local_gate_cell ICGx5_ASAP7_75t_$clock_vt
set local_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $gates $inst] < 0} {
        $inst swapMaster [[ord::get_db] findMaster $local_gate_cell]
        lappend local_gates [$inst getName]
    }
}
puts "Clock tree: [llength $local_gates] local gates as $local_gate_cell"
