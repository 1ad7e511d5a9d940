# Link reset fan-out rebuilt by pass-through stage and half, each part beside the gates it drives

proc link_reset_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc link_reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc link_reset_median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc build_link_reset {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]

    # Timing-driven global placement buffers the reset register's net as one
    # tree over all three stages. On the first placement at 0.800 ns that
    # tree had some 260 buffers and inverters, 17 levels deep, and a pile of
    # them stood east of the stage-2 column's south end beside the gates.
    # The tree is taken out here and built again from parts that never
    # leave their stage.
    set leaf_cell BUFx4f_ASAP7_75t_R
    set leaf_loads 24
    set driver_cell(0) BUFx12f_ASAP7_75t_R
    set driver_cell(1) INVx8_ASAP7_75t_R

    # Reset register
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match {u_resets.reset_link*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 1} {
        error "link reset: [llength $roots] reset_link registers, not one"
    }
    set root [lindex $roots 0]
    set root_net [link_reset_output $root]

    # Reset gate of each stage flop, through any buffers in front of its D pin
    set split [expr {([[[$block findBTerm {pt_in[288]}] getBBox] yCenter] + \
        [[[$block findBTerm {pt_in[287]}] getBBox] yCenter]) / 2}]
    foreach inst [$block getInsts] {
        if {![regexp {^u_passthrough\.stage([123])\\\[(\d+)\\\]} [$inst getName] -> stage bit]} continue
        set gate $inst
        set net [[$inst findITerm D] getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set gate NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate eq "NULL" || ![link_reset_repeater $gate]} break
            set net [[$gate findITerm A] getNet]
        }
        if {$gate eq "NULL" || [link_reset_repeater $gate]} {
            error "link reset: no gate in front of [$inst getName]"
        }
        set half [expr {[[$inst getBBox] yCenter] >= $split ? "north" : "south"}]
        set part_of([$gate getName]) [list $stage $half]
    }

    # The cone of buffers and inverters below the register, and the parity of
    # each load it reaches
    set cone {}
    set other_loads {}
    set queue [list [list $root_net 0]]
    set gate_pins {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[link_reset_repeater $inst]} {
                lappend cone $inst
                set inverts [string match INV* [[$inst getMaster] getName]]
                lappend queue [list [link_reset_output $inst] [expr {$parity ^ $inverts}]]
            } elseif {[info exists part_of([$inst getName])]} {
                lassign $part_of([$inst getName]) stage half
                dict lappend gate_pins "$stage $half $parity" $iterm
            } elseif {$parity == 0} {
                lappend other_loads $iterm
            } else {
                error "link reset: [$inst getName]/[[$iterm getMTerm] getName] takes the inverted reset and is no pass-through gate"
            }
        }
    }
    set gate_count [tcl::mathop::+ {*}[lmap {part pins} $gate_pins { llength $pins }]]
    if {$gate_count != 3 * 576} {
        error "link reset: the register reaches $gate_count pass-through gates, not [expr {3 * 576}]"
    }

    # Out with the old tree
    foreach pins [dict values $gate_pins] {
        foreach iterm $pins {
            $iterm disconnect
        }
    }
    foreach iterm $other_loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach inst $cone {
        set net [link_reset_output $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "Link reset: [llength $cone] buffers and inverters of the old tree removed"

    # One driver per stage and half, at the middle of its gates, and a leaf
    # buffer for each run of at most 24 gates. Stage 3 gates stand west of
    # their flops, the others east, so the new cells go on that side.
    dict for {part pins} $gate_pins {
        lassign $part stage half parity
        set name link_reset_${stage}_${half}
        set step [expr {$stage == 3 ? -1.0 : 1.0}]
        set pins [lsort -decreasing -command {apply {{a b} {
            expr {[[[$a getInst] getBBox] yCenter] - [[[$b getInst] getBBox] yCenter]}
        }}} $pins]
        set xs [lmap iterm $pins { expr {double([[[$iterm getInst] getBBox] xCenter]) / $dbu} }]
        set ys [lmap iterm $pins { expr {double([[[$iterm getInst] getBBox] yCenter]) / $dbu} }]

        set driver [odb::dbInst_create $block [$db findMaster $driver_cell($parity)] ${name}_driver]
        set net [odb::dbNet_create $block $name]
        [$driver findITerm A] connect $root_net
        [$driver findITerm Y] connect $net
        [$driver findITerm VDD] connect $vdd
        [$driver findITerm VSS] connect $vss
        $driver setLocation [expr {round(([link_reset_median $xs] + 2 * $step) * $dbu)}] [expr {round([link_reset_median $ys] * $dbu)}]
        $driver setPlacementStatus PLACED
        foreach iterm $pins {
            $iterm connect $net
        }

        set runs [expr {([llength $pins] + $leaf_loads - 1) / $leaf_loads}]
        set size [expr {([llength $pins] + $runs - 1) / $runs}]
        set leaves {}
        for {set start 0} {$start < [llength $pins]} {incr start $size} {
            set run [lrange $pins $start [expr {$start + $size - 1}]]
            set location [list [expr {[link_reset_median [lrange $xs $start [expr {$start + $size - 1}]]] + $step}] \
                [link_reset_median [lrange $ys $start [expr {$start + $size - 1}]]]]
            set leaf [insert_buffer -buffer_cell $leaf_cell \
                -load_pins [lmap iterm $run { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
                -location $location -buffer_name ${name}_leaf -net_name ${name}_leaf]
            lappend leaves [get_full_name $leaf]
        }

        # Repair would merge the parts into one tree again
        set_dont_touch [get_cells [concat ${name}_driver $leaves]]
        set_dont_touch [get_nets [concat $name [lmap leaf $leaves { get_full_name [get_nets -of_objects [get_pins $leaf/Y]] }]]]
        puts [format "Link reset: stage %d %s, %d gates behind %d leaf buffers, %s at %.1f %.1f um" $stage $half \
            [llength $pins] [llength $leaves] $driver_cell($parity) [link_reset_median $xs] [link_reset_median $ys]]
    }
}

build_link_reset
