# One hand-off view of the final mru layout per session (make handoff): the
# database or netlist of a layout given as a DEF, the parasitics, the LEF
# abstract, or the Liberty model of one mode and corner

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
    return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set view [setting MRU_VIEW]
set output [setting MRU_OUT]

# Database of a layout that has a DEF only
if {$view eq "odb"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
        read_lef $platform/lef/$macro.lef
    }
    read_def [setting MRU_DEF]
    write_db $output
    exit 0
}

read_db [setting MRU_DB $root/build/flow/6_final.odb]

# Netlist without the cells that have no function (taps, fillers, decaps),
# as the flow writes its final netlist
if {$view eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
                || ![llength $signals]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $output
    exit 0
}

# Parasitics with the platform's extraction rules. One set of rules serves
# the slow and the fast corner.
if {$view eq "spef"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output
    exit 0
}

# Abstract: every layer that the block uses is blocked over the die, so the
# top routes over it on M8 and M9 only
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    exit 0
}

if {$view ni {lib sdc}} {
    puts "Error: MRU_VIEW is odb, netlist, spef, lef, lib or sdc, not $view"
    exit 1
}

# Liberty of one mode and corner, alone in the session: with both corners
# loaded the fast model takes the slow clock-to-output delays. The library
# is named after the file (mru_func_slow).
set corner [setting MRU_CORNER]
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
    }
}
foreach macro {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef [setting MRU_SPEF]

# Constraints of one mode as the timer holds them, with the reference pins of
# the port budgets resolved, so that a reader needs no helper procedure
set ::clock_tree_built 1
if {$view eq "sdc"} {
    read_sdc [setting MRU_SDC]
    write_sdc -no_timestamp $output
    exit 0
}

# The SDC comes without set_driving_cell, whose cell delay the model would
# otherwise add to every arc from an input
read_sdc [setting MRU_SDC]
write_timing_model -library_name [file rootname [file tail $output]] -cell_name mru $output
