# A spare cell moved into a pass-through column, or a spare flop hung below a local gate
#
#   MRU_DB=in.odb MRU_OUT=out.odb MRU_SPARE_FAULT=column|local $OPENROAD_EXE -exit spare_move.tcl

read_db $::env(MRU_DB)
set block [ord::get_db_block]

set spares [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} {
    error "spare move: no spare cells in the layout"
}

switch $::env(MRU_SPARE_FAULT) {
    column {
        # First spare gate to the first flop of pass-through stage 2
        set stage ""
        foreach inst [$block getInsts] {
            if {[string match {u_passthrough.stage2*} [$inst getName]]} {
                set stage $inst
                break
            }
        }
        if {$stage eq ""} {
            error "spare move: no pass-through stage 2"
        }
        set spare [$block findInst [lindex $spares 0]]
        $spare setDoNotTouch 0
        $spare setPlacementStatus PLACED
        $spare setLocation {*}[$stage getLocation]
        puts "spare move: [$spare getName] moved onto [$stage getName]"
    }
    local {
        # First spare flop to the output of the first local gate
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clocks.u_gate_* [$inst getName]]} {
                set gate $inst
                break
            }
        }
        set flop ""
        foreach name $spares {
            if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
                set flop [$block findInst $name]
                break
            }
        }
        if {$gate eq "" || $flop eq ""} {
            error "spare move: no local gate or no spare flop"
        }
        set pin [$flop findITerm CLK]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
        puts "spare move: [$flop getName] clocked from [$gate getName]"
    }
    default {
        error "spare move: MRU_SPARE_FAULT is $::env(MRU_SPARE_FAULT), not column or local"
    }
}

write_db $::env(MRU_OUT)
