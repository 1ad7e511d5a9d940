# Plane disable register on spare cells of release 1.4's routed layout
#
#   MRU_DB=6_final.odb MRU_DEF_OUT=patched.def MRU_NETS_OUT=changed_nets.txt \
#   MRU_USED_OUT=spares_used.txt laypnr -exit plane_disable.tcl
#
# Only connections change. Each net whose connections change loses its
# wiring here and is routed again on its own, with every other wire held.

read_db $::env(MRU_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set changed {}
set used {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "plane disable: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "plane disable: no net $name"
    }
    return $net
}

proc output_net {name} {
    set net [[[find_inst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "plane disable: $name/QN drives nothing"
    }
    return $net
}

proc note_changed {net} {
    global changed
    if {[lsearch -exact $changed [$net getName]] < 0} {
        lappend changed [$net getName]
    }
}

# Moves a pin to another net. Both nets lose their wiring.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        note_changed $old
    }
    $net setDoNotTouch 0
    $iterm connect $net
    note_changed $net
}

# Centre of a set of pins or instances, in database units
proc centre {objects} {
    set sum_x 0
    set sum_y 0
    foreach object $objects {
        if {[string match *dbITerm* $object]} {
            lassign [$object getAvgXY] - x y
        } else {
            set box [$object getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

# Nearest unused spare of a kind (nand2, nor2, or2, and2, inv, oa22,
# flop_ungated and so on) to a point; ties go by name
proc take_spare {kind point} {
    global used
    lassign $point x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" $name] || [lsearch -exact $used $name] >= 0} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "plane disable: no unused spare $kind left"
    }
    lappend used [$best getName]
    return $best
}

# A spare gate on the given input nets, by pin name (A B, or A1 A2 B1 B2),
# driving a new net
proc spare_gate {kind point output inputs} {
    global block
    set inst [take_spare $kind $point]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list [[$iterm getMTerm] getName] $iterm]
        }
    }
    set pins [lmap entry [lsort -index 0 $pins] { lindex $entry 1 }]
    if {[llength $pins] != [llength $inputs]} {
        error "plane disable: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
    }
    foreach iterm $pins net $inputs {
        move_pin $iterm $net
    }
    set output_net [odb::dbNet_create $block $output]
    move_pin [$inst findITerm Y] $output_net
    puts [format "  %-24s %-22s %s" $output [$inst getName] [lmap input $inputs { $input getName }]]
    return $output_net
}

# Named points: the configuration unit's request registers and reset, the
# register read terms, and each plane's transmit room net
for {set bit 0} {$bit <= 10} {incr bit} {
    set address_n($bit) [output_net "u_config.request_address\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set data_n($bit) [output_net "u_config.request_data\\\[$bit\\\]\$_DFF_P_"]
    set read_data($bit) [find_net "u_config.register_data\[$bit\]"]
    set room($bit) [find_net "tx_room\[$bit\]"]
}
set pending_n [output_net {u_config.register_pending$_DFF_P_}]
set write_n [output_net {u_config.request_write$_DFF_P_}]
set reset_n [output_net {u_resets.reset_config$_DFF_P_}]
set known [find_net u_config.register_known]

# The decode and write terms go beside the request registers, which
# placement split between the channel and the sprayer; most of them stand in
# the sprayer, east of the east memory column
set request_registers [list [find_inst {u_config.request_write$_DFF_P_}]]
for {set bit 0} {$bit <= 10} {incr bit} {
    lappend request_registers [find_inst "u_config.request_address\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend request_registers [find_inst "u_config.request_data\\\[$bit\\\]\$_DFF_P_"]
}
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
}
set east {}
set west {}
foreach inst $request_registers {
    if {[[$inst getBBox] xMin] > $column_east} {
        lappend east $inst
    } else {
        lappend west $inst
    }
}
set config_point [centre [expr {[llength $east] >= [llength $west] ? $east : $west}]]

# Loads of the room nets and the read terms, before they move
foreach name {known} {
    set loads($name) [lmap iterm [$known getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set loads(read$bit) [lmap iterm [$read_data($bit) getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set loads(room$bit) [lmap iterm [$room($bit) getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads(room$bit)]} {
        error "plane disable: tx_room\[$bit\] has no load"
    }
}

# Register bits on spare flops of the ungated branch, each beside its
# plane's eligible term
puts "Plane disable register"
for {set bit 0} {$bit < 4} {incr bit} {
    set flop($bit) [take_spare flop_ungated [centre $loads(room$bit)]]
    set flop_n($bit) [[$flop($bit) findITerm QN] getNet]
    if {$flop_n($bit) eq "NULL"} {
        error "plane disable: [$flop($bit) getName]/QN is not in a scan chain"
    }
    note_changed $flop_n($bit)
    puts "  bit $bit: [$flop($bit) getName], output [$flop_n($bit) getName]"
}

# Address 0x006, from the inverted register outputs
puts "Address decode"
set low_zero [spare_gate nand2 $config_point eco_pd_nand_a0a3 [list $address_n(0) $address_n(3)]]
set low_ones [spare_gate or2 $config_point eco_pd_or_a1a2 [list $address_n(1) $address_n(2)]]
set low [spare_gate nor2 $config_point eco_pd_low [list $low_zero $low_ones]]
set mid_a [spare_gate nand2 $config_point eco_pd_nand_a4a5 [list $address_n(4) $address_n(5)]]
set mid_b [spare_gate nand2 $config_point eco_pd_nand_a6a7 [list $address_n(6) $address_n(7)]]
set mid [spare_gate nor2 $config_point eco_pd_mid [list $mid_a $mid_b]]
set high_a [spare_gate nand2 $config_point eco_pd_nand_a8a9 [list $address_n(8) $address_n(9)]]
set high_b [spare_gate inv $config_point eco_pd_a10 [list $address_n(10)]]
set high [spare_gate nor2 $config_point eco_pd_high [list $high_a $high_b]]
set low_mid [spare_gate and2 $config_point eco_pd_low_mid [list $low $mid]]
set select_n [spare_gate nand2 $config_point eco_pd_select_n [list $low_mid $high]]
set select [spare_gate inv $config_point eco_pd_select [list $select_n]]

# Write: hold in reset, load on a pending write to 0x006, keep otherwise
puts "Write terms"
set pending_write [spare_gate nor2 $config_point eco_pd_pending_write [list $pending_n $write_n]]
set write [spare_gate and2 $config_point eco_pd_write [list $select $pending_write]]
set reset [spare_gate inv $config_point eco_pd_reset [list $reset_n]]
set load_n [spare_gate nand2 $config_point eco_pd_load_n [list $write $reset_n]]
set keep_n [spare_gate or2 $config_point eco_pd_keep_n [list $write $reset]]
for {set bit 0} {$bit < 4} {incr bit} {
    set point [centre [list $flop($bit)]]
    set next_n [spare_gate oa22 $point eco_pd_next_n$bit [list $load_n $data_n($bit) $keep_n $flop_n($bit)]]
    set next [spare_gate inv $point eco_pd_next$bit [list $next_n]]
    move_pin [$flop($bit) findITerm D] $next
}

# Read: known at 0x006, and the register's bits on read data 3:0
puts "Read terms"
set known_new [spare_gate or2 [centre $loads(known)] eco_pd_known [list $known $select]]
foreach iterm $loads(known) {
    move_pin $iterm $known_new
}
for {set bit 0} {$bit < 4} {incr bit} {
    set point [centre $loads(read$bit)]
    set value [spare_gate nor2 $point eco_pd_read$bit [list $select_n $flop_n($bit)]]
    set read_new [spare_gate or2 $point eco_pd_read_data$bit [list $read_data($bit) $value]]
    foreach iterm $loads(read$bit) {
        move_pin $iterm $read_new
    }
}

# Eligible terms: each plane's room gated by its inverted disable bit
puts "Room terms"
for {set bit 0} {$bit < 4} {incr bit} {
    set room_new [spare_gate and2 [centre $loads(room$bit)] eco_pd_room$bit [list $room($bit) $flop_n($bit)]]
    foreach iterm $loads(room$bit) {
        move_pin $iterm $room_new
    }
}

# Patch points and spare ties stay as the base had them: kept from repair
foreach name {tx_room[0] tx_room[1] tx_room[2] tx_room[3] u_config.register_known
              u_config.register_data[0] u_config.register_data[1] u_config.register_data[2] u_config.register_data[3]} {
    [$block findNet $name] setDoNotTouch 1
}
foreach name $used {
    [$block findInst $name] setDoNotTouch [expr {![string match *_flop_* $name]}]
}

# Wiring of every changed net goes; the router puts it back
foreach name [lsort $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net isSpecial]} {
        error "plane disable: $name is a special net"
    }
}

set stream [open $::env(MRU_NETS_OUT) w]
puts $stream [join [lsort $changed] \n]
close $stream
set stream [open $::env(MRU_USED_OUT) w]
foreach name [lsort $used] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $stream
puts "Plane disable: [llength $used] spares used, [llength $changed] nets changed"

write_def $::env(MRU_DEF_OUT)
