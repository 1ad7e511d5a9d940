# Port timing of mru in one mode and corner, from the flat layout or from one Liberty model

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $default
}
proc give_up {message} {
    puts "FAIL port timing: $message"
    exit 1
}

source [file join [file dirname [file normalize [info script]]] handoff_sdc_clocks.tcl]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set side [setting MRU_SIDE]
set mode [setting MRU_MODE]
set corner [setting MRU_CORNER]
set sdc_file [setting MRU_SDC]
set output [setting MRU_OUT]
set tag [dict get {slow SS fast FF} $corner]
set macros {fakeram7_256x256 fakeram_32x46 fakeram7_2048x39}
if {$side ni {flat model}} {
    give_up "MRU_SIDE is flat or model, not $side"
}
if {![file exists $sdc_file]} {
    give_up "no file $sdc_file"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

# Flat: the netlist with the cells' and the SRAMs' views, its parasitics and
# the mode's SDC without port delays, which are set here port by port
if {$side eq "flat"} {
    set netlist_file [setting MRU_NETLIST]
    set spef_file [setting MRU_SPEF]
    foreach file [list $netlist_file $spef_file] {
        if {![file exists $file]} {
            give_up "no file $file"
        }
    }
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${tag}_nldm] $group]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $netlist_file
    link_design mru
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc_file

    # The model's checks leave the clock uncertainty to the top, so the
    # flat figures are taken without it
    set_clock_uncertainty 0 [all_clocks]
}

# Model: mru as a macro in a top of its own, whose ports carry the same
# names. The clocks are propagated from the top's ports with no tree of their
# own, as after the top's clock tree, and the derates and output load are
# those of the block's SDC.
if {$side eq "model"} {
    set lef_file [setting MRU_LEF]
    set lib_file [setting MRU_LIB]
    foreach file [list $lef_file $lib_file] {
        if {![file exists $file]} {
            give_up "no file $file"
        }
    }
    read_lef $lef_file
    read_liberty $lib_file
    set master [[ord::get_db] findMaster mru]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */mru]] != 1} {
        give_up "no cell mru in $lef_file or $lib_file"
    }

    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set name [$mterm getName]
        set base $name
        set width 0
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {$bit + 1}]
        }
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
            dict set widths $base $width
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set top_file [file rootname $output]_top.v
    set file [open $top_file w]
    puts $file "// Written by scripts/handoff_port_timing.tcl from $lef_file"
    puts $file "module mru_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $base] $range$base;"
    }
    puts $file "  mru u_mru ([join [lmap base [dict keys $widths] { string cat .$base ($base) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top_file
    link_design mru_top

    if {[catch {sdc_clocks $sdc_file} clocks]} {
        give_up $clocks
    }
    if {![llength $clocks]} {
        give_up "no create_clock line in $sdc_file"
    }
    foreach {name period port} $clocks {
        create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    set_load 4 [all_outputs]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

# Each port against each clock in turn, with nothing outside the block, and
# the clocks apart. A virtual clock takes the paths from port to port. Ports
# that the SDC holds by case analysis are left out on both sides, since one
# timer still times the checks at their loads.
set file [open $sdc_file]
set static [regexp -all -inline {set_case_analysis \S+ \[get_ports (\S+)\]} [read $file]]
close $file
set static [lmap {- name} $static { set name }]
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[lmap port [get_property $clock sources] { get_name $port }]
}
create_clock -name through -period 10000
set_clock_groups -asynchronous {*}[concat {*}[lmap name [concat $clock_names through] { list -group $name }]]
set inputs [lmap port [all_inputs] { expr {[get_name $port] in [concat $sources $static] ? [continue] : $port} }]
set outputs [all_outputs]

set file [open $output.new w]
puts $file "# port timing of mru, $side, $mode $corner (ps): port clock kind transition value"
foreach port [concat [all_inputs] $outputs] {
    puts $file "port [get_name $port] [get_property $port direction]"
}
foreach name $static {
    puts $file "static $name"
}
foreach clock [concat $clock_names through] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
        set name [get_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach transition {rise fall} {
            set late [get_property $port slack_max_$transition]
            set early [get_property $port slack_min_$transition]
            if {$clock eq "through"} {
                if {$input} continue
                set figures [list combinational_max [expr {$period - $late}] combinational_min $early]
            } elseif {$input} {
                set figures [list setup [expr {$period - $late}] hold [expr {-$early}]]
            } else {
                set figures [list output_max [expr {$period - $late}] output_min $early]
            }
            foreach {kind value} $figures slack [list $late $early] {
                if {abs($slack) < 1e20} {
                    puts $file [format "%s %s %s %s %.3f" $name $clock $kind $transition $value]
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
close $file
file rename -force $output.new $output
puts "port timing: [llength $inputs] inputs and [llength $outputs] outputs against [join $clock_names {, }], $side $mode $corner"
