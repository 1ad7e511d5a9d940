# Hold buffers that extraction shows unneeded come out of the routed layout
#
# Hold repair pads on estimates, with margins that cover the worst case of
# each kind of path. Here each string of hold buffers that ends at register
# or SRAM data pins may lose its last buffer, one per string and round,
# where in both modes at both corners the extracted hold slack through it
# less its own delay still leaves the trim margin (a larger one for strings
# fed from an input port). Each round is routed,
# extracted and timed again, so a path never loses two buffers on one
# timing. The view of each mode and corner is timed in a run of its own
# (flow/hold_trim_view.tcl), as sign-off times it.

set block [ord::get_db_block]
set ::mru_trim_script [file join [file dirname [info script]] hold_trim_view.tcl]
set ::mru_trim_dir $::env(RESULTS_DIR)/hold_trim
file mkdir $::mru_trim_dir
set ::mru_trim_views {func_slow func_fast shift_slow shift_fast}
set trim_dir $::mru_trim_dir
set views $::mru_trim_views
set rounds $::env(MRU_HOLD_TRIM_ROUNDS)
set keep $::env(MRU_HOLD_TRIM_MARGIN)
set keep_port $::env(MRU_HOLD_TRIM_MARGIN_PORT)

# Via resistances of the platform's RC settings, in ohms, for extraction
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X


# Extraction, then one timing run per view
proc time_views {round} {
    set trim_dir $::mru_trim_dir
    set views $::mru_trim_views
    set db $trim_dir/round$round.odb
    set spef $trim_dir/round$round.spef
    write_db $db
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    set runs {}
    foreach view $views {
        lassign [split $view _] mode corner
        lappend runs "MRU_DB=$db MRU_SPEF=$spef MRU_MODE=$mode MRU_CORNER=$corner MRU_OUT=$trim_dir/round${round}_$view.tsv\
            $::env(OPENROAD_EXE) -threads 2 -exit $::mru_trim_script > $trim_dir/round${round}_$view.log 2>&1"
    }
    exec sh -c "[join [lmap run $runs { string cat "( env $run ) &" }] { }] wait"
    set timing {}
    foreach view $views {
        set handle [open $trim_dir/round${round}_$view.tsv]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line \t] buffer slack delay
            dict set timing $buffer $view [list $slack $delay]
        }
        close $handle
        if {![string match "*hold buffers*" [exec tail -1 $trim_dir/round${round}_$view.log]]} {
            error "hold trim: the $view timing of round $round did not finish"
        }
    }
    return $timing
}

proc hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# A string fed from an input port, through its port buffer and hold buffers
proc from_port {inst} {
    set net [[$inst findITerm A] getNet]
    for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Last buffer of each string whose loads are all register or SRAM data pins
proc string_tails {} {
    set tails {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![hold_buffer $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} continue
        set ends 1
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} continue
            if {[string match SDF* [$master getName]] && $pin in {D SI}} continue
            set ends 0
        }
        if {$ends} {
            lappend tails $inst
        }
    }
    return $tails
}

set record [open $trim_dir/record.txt w]
set removed_total 0
for {set round 1} {$round <= $rounds} {incr round} {
    set timing [time_views $round]

    # Buffers that every view can spare
    set chosen {}
    foreach inst [string_tails] {
        set name [$inst getName]
        if {![dict exists $timing $name]} continue
        set spare 1
        set margin [expr {[from_port $inst] ? $keep_port : $keep}]
        foreach view $views {
            lassign [dict get $timing $name $view] slack delay
            if {![string is double -strict $slack] || ![string is double -strict $delay] || $slack - $delay < $margin} {
                set spare 0
            }
        }
        set input [[$inst findITerm A] getNet]
        if {$spare && ![$input isDoNotTouch]} {
            lappend chosen $inst
        }
    }
    puts $record "round $round: [llength [string_tails]] string ends, [llength $chosen] removed"
    puts "Hold trim: round $round removes [llength $chosen] hold buffers"
    if {![llength $chosen]} break

    # Each chosen buffer's loads go over to its input net, whose wire is
    # routed again
    global_route -start_incremental
    foreach inst $chosen {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/5_trim_drc_$round.rpt
    detailed_route -output_drc $drc -verbose 0
    if {[file exists $drc] && [file size $drc] > 0} {
        error "hold trim: detailed routing of round $round left violations ($drc)"
    }
    incr removed_total [llength $chosen]
}

# An HB delay cell must not drive an SRAM pin: its drive gave up to 0.22 ns
# of slew there at SS against the 0.15 ns limit. Such a cell gets a BUFx2
# between it and the pin, which only adds delay, so hold stays met. Setup
# repair can take HB cells as well once hold repair has listed them, and a
# trimmed string can leave one in front of the pin.
set weak {}
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
            lappend weak $inst
            break
        }
    }
}
puts $record "HB cells in front of an SRAM pin: [llength $weak]"
puts "Hold trim: [llength $weak] HB cells in front of an SRAM pin get a BUFx2 after them"
if {[llength $weak]} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    foreach inst $weak {
        set output [[$inst findITerm Y] getNet]
        set pins {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[$output getWire] ne "NULL"} {
            odb::dbWire_destroy [$output getWire]
        }
        set box [$inst getBBox]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name sram_drive -net_name sram_drive \
            -location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
                [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/5_trim_drc_sram.rpt
    detailed_route -output_drc $drc -verbose 0
    if {[file exists $drc] && [file size $drc] > 0} {
        error "hold trim: detailed routing after the SRAM pin buffers left violations ($drc)"
    }
}

# Last hold fix: an endpoint that any view reads below the bound gets a
# BUFx2 in front of its pin, a round at a time. Paths from input pins are
# taken as they come: the repair's estimates saw the credit pins' paths to
# the sprayer 30 ps better than extraction did (pl1_tx_credit at -4 ps at
# sign-off, with no hold buffer), and such a path has a whole cycle less its
# port budget for setup. A path between registers is taken only where every
# view leaves the endpoint the setup margin, which a BUFx2 and its detour
# cannot use up. Such paths miss too where the capture clock comes late:
# u_egress.cfg_table_rdata[26] to u_config.cfg_resp_word[58], launched behind
# the release gate and captured behind the ungated branch and the response
# gate, read -1.6 ps at FF at sign-off with no hold buffer on it.
set setup_margin $::env(MRU_HOLD_FIX_SETUP_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
    time_views fix$round
    set short {}
    set ports {}
    set setups {}
    foreach view $views {
        set file $trim_dir/roundfix${round}_$view.tsv.short
        set handle [open $file]
        gets $handle
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            if {[llength $fields] != 5} {
                error "hold fix: unparsed line in $file: $line"
            }
            lassign $fields name mterm slack port setup
            set endpoint $name/$mterm
            if {![dict exists $short $endpoint] || $slack < [dict get $short $endpoint]} {
                dict set short $endpoint $slack
            }
            if {$port} {
                dict set ports $endpoint 1
            }
            if {![string is double -strict $setup]} {
                set setup -1e9
            }
            if {![dict exists $setups $endpoint] || $setup < [dict get $setups $endpoint]} {
                dict set setups $endpoint $setup
            }
        }
        close $handle
    }
    set left {}
    dict for {endpoint slack} $short {
        if {![dict exists $ports $endpoint] && [dict get $setups $endpoint] < $setup_margin} {
            dict set left $endpoint $slack
            dict unset short $endpoint
        }
    }
    puts $record "hold fix round $round: [dict size $short] endpoints below $::env(MRU_HOLD_FIX_BOUND) ps taken\
        ([dict size $ports] from input pins), [dict size $left] between registers left with less than $setup_margin ps of setup"
    puts "Hold fix: round $round, [dict size $short] endpoints below $::env(MRU_HOLD_FIX_BOUND) ps taken,\
        [dict size $left] left for setup"
    dict for {endpoint slack} $left {
        puts $record "  left $endpoint $slack ps, setup [dict get $setups $endpoint] ps"
    }
    if {![dict size $short]} break
    dict for {endpoint slack} $short {
        puts $record "  $endpoint $slack ps, setup [dict get $setups $endpoint] ps"
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    foreach endpoint [dict keys $short] {
        set name [file dirname $endpoint]
        set inst [$block findInst $name]
        set net [[$inst findITerm [file tail $endpoint]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set box [$inst getBBox]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $endpoint] -buffer_name hold_fix -net_name hold_fix \
            -location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
                [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/5_hold_fix_drc_$round.rpt
    detailed_route -output_drc $drc -verbose 0
    if {[file exists $drc] && [file size $drc] > 0} {
        error "hold fix: detailed routing of round $round left violations ($drc)"
    }
}

# The layout as it leaves: every hold buffer that stays still meets hold
set timing [time_views final]
set worst {}
dict for {buffer by_view} $timing {
    dict for {view values} $by_view {
        set slack [lindex $values 0]
        if {[string is double -strict $slack] && (![dict exists $worst $view] || $slack < [dict get $worst $view])} {
            dict set worst $view $slack
        }
    }
}
foreach view $views {
    if {![dict exists $worst $view]} {
        error "hold trim: no hold slack in the $view timing of the trimmed layout"
    }
    puts $record "trimmed layout, $view: worst hold slack through a hold buffer [dict get $worst $view] ps"
    if {[dict get $worst $view] < 0} {
        error "hold trim: hold fails through a hold buffer in the $view timing ([dict get $worst $view] ps)"
    }
}
puts $record "removed $removed_total hold buffers"
close $record
puts "Hold trim: $removed_total hold buffers removed"
