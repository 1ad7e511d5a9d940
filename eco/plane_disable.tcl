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

# Nearest unused spare of a kind (nand2, nor2, or2, and2, inv, buf, the
# strong buffer buf6, oa22, flop_ungated and so on) to a point; ties go by
# name. Every net that crosses the east memory column starts at a strong
# buffer.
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
# driving a new net. An input given as tie stays on the cluster's tie-low
# net, so that AO22 with its B pair tied is an AND of its A pair.
proc spare_gate {kind point output inputs {inst ""}} {
    global block
    if {$inst eq ""} {
        set inst [take_spare $kind $point]
    }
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
        if {$net ne "tie"} {
            move_pin $iterm $net
        }
    }
    set output_net [odb::dbNet_create $block $output]
    move_pin [$inst findITerm Y] $output_net
    puts [format "  %-24s %-22s %s" $output [$inst getName] \
        [lmap input $inputs { expr {$input eq "tie" ? "tie" : [$input getName]} }]]
    return $output_net
}

# Named points: the configuration unit's request registers and reset, the
# response register, and each plane's transmit room net
for {set bit 0} {$bit <= 10} {incr bit} {
    set address_n($bit) [output_net "u_config.request_address\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set data_n($bit) [output_net "u_config.request_data\\\[$bit\\\]\$_DFF_P_"]
    set room($bit) [find_net "tx_room\[$bit\]"]
}
set pending_n [output_net {u_config.register_pending$_DFF_P_}]
set write_n [output_net {u_config.request_write$_DFF_P_}]
set reset_n [output_net {u_resets.reset_config$_DFF_P_}]

# Loads of the room nets, before they move
proc input_pins {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
for {set bit 0} {$bit < 4} {incr bit} {
    set loads(room$bit) [input_pins $room($bit)]
    if {![llength $loads(room$bit)]} {
        error "plane disable: tx_room\[$bit\] has no load"
    }
}

# Placement split the request registers between the channel and the
# sprayer, east of the east memory column. Each side decodes its own
# address bits, and every net that crosses the column starts at a buffer.
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
}
set column_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [[$inst getBBox] xMax] == $column_east} {
        set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "plane disable: [$net getName] has no driver"
}
proc east_of_column {inst} {
    upvar column_east column_east
    expr {[[$inst getBBox] xMin] > $column_east}
}
for {set bit 0} {$bit <= 10} {incr bit} {
    set register [find_inst "u_config.request_address\\\[$bit\\\]\$_DFF_P_"]
    lappend address_registers([east_of_column $register]) $register
    set side($bit) [east_of_column $register]
}
if {![info exists address_registers(1)] || ![info exists address_registers(0)]} {
    error "plane disable: the request address registers are not split across the east column"
}
set west_point [centre [concat $address_registers(0) [list [find_inst {u_config.register_pending$_DFF_P_}]]]]
set east_point [centre [concat $address_registers(1) [list [find_inst {u_config.request_write$_DFF_P_}]]]]
set response_registers {}
foreach bit {16 17 32 33 34 35} {
    lappend response_registers [find_inst "u_config.cfg_resp_word\\\[$bit\\\]\$_DFF_P_"]
}

# Register bits on spare flops of the ungated branch, each beside its
# plane's eligible term
puts "Plane disable register"
set flops {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop($bit) [take_spare flop_ungated [centre $loads(room$bit)]]
    set flop_n($bit) [[$flop($bit) findITerm QN] getNet]
    if {$flop_n($bit) eq "NULL"} {
        error "plane disable: [$flop($bit) getName]/QN is not in a scan chain"
    }
    note_changed $flop_n($bit)
    lappend flops $flop($bit)
    puts "  bit $bit: [$flop($bit) getName], output [$flop_n($bit) getName]"
}
set register_point [centre $flops]


# Address 0x006 from the inverted register outputs: bits 1 and 2 set, the
# others clear. Each side of the column matches its own bits, and the nets
# that cross it start at a buffer.
puts "Address decode"
set east_terms {}
set west_terms {}
for {set bit 0} {$bit <= 10} {incr bit} {
    if {$bit in {1 2}} {
        if {$side($bit)} {
            error "plane disable: address bit $bit is east of the column"
        }
        continue
    }
    if {$side($bit)} {
        lappend east_terms $address_n($bit)
    } else {
        lappend west_terms $address_n($bit)
    }
}
if {[llength $east_terms] != 8 || [llength $west_terms] != 1} {
    error "plane disable: expected address bits 3 to 10 east of the column and 0 to 2 west of it"
}
set pairs {}
foreach {first second} $east_terms {
    lappend pairs [spare_gate nand2 $east_point eco_pd_east_[llength $pairs] [list $first $second]]
}
set east_low [spare_gate nor2 $east_point eco_pd_east_low [lrange $pairs 0 1]]
set east_high [spare_gate nor2 $east_point eco_pd_east_high [lrange $pairs 2 3]]
set east_match [spare_gate ao22 $east_point eco_pd_east_match [list $east_low $east_high tie tie]]
set west_ones [spare_gate nor2 $west_point eco_pd_west_ones [list $address_n(1) $address_n(2)]]
set west_match_n [spare_gate nand2 $west_point eco_pd_west_match_n [list [lindex $west_terms 0] $west_ones]]

# Gates on the response register's inputs go beside the inputs' drivers,
# whose cells are small, and the gates that take the register's bits west
# of the column go nearest the column, since those wires are the longest of
# the change. They are taken before the rest.
foreach bit {16 17} {
    set register [find_inst "u_config.cfg_resp_word\\\[$bit\\\]\$_DFF_P_"]
    set status_gate($bit) [take_spare and2 [centre [list [driver [[$register findITerm D] getNet]]]]]
}
foreach bit {0 1 2 3} {
    set register [find_inst "u_config.cfg_resp_word\\\[[expr {32 + $bit}]\\\]\$_DFF_P_"]
    set data_gate($bit) [take_spare or2 [centre [list [driver [[$register findITerm D] getNet]]]]]
    lassign [centre [list $register]] x y
    set value_gate($bit) [take_spare nor2 [list [expr {$column_west - 5 * $dbu}] $y]]
}

# Write: hold in reset, load on a pending write to 0x006, keep otherwise
puts "Write terms"
set west_match_east_n [spare_gate buf6 $west_point eco_pd_west_match_east_n [list $west_match_n]]
set pending_east_n [spare_gate buf6 [centre [list [find_inst {u_config.register_pending$_DFF_P_}]]] eco_pd_pending_east_n [list $pending_n]]
set reset_east_n [spare_gate buf6 [centre [list [find_inst {u_resets.reset_config$_DFF_P_}]]] eco_pd_reset_east_n [list $reset_n]]
set west_match_east [spare_gate inv $east_point eco_pd_west_match_east [list $west_match_east_n]]
set pending_write [spare_gate nor2 $east_point eco_pd_pending_write [list $pending_east_n $write_n]]
set east_write [spare_gate and2 $east_point eco_pd_east_write [list $east_match $pending_write]]
set register_write_n [spare_gate nand2 $register_point eco_pd_write_n [list $east_write $west_match_east]]
set write [spare_gate inv $register_point eco_pd_write [list $register_write_n]]
set reset [spare_gate inv $register_point eco_pd_reset [list $reset_east_n]]
set load_n [spare_gate or2 $register_point eco_pd_load_n [list $register_write_n $reset]]
set keep_n [spare_gate or2 $register_point eco_pd_keep_n [list $write $reset]]
for {set bit 0} {$bit < 4} {incr bit} {
    set source [find_inst "u_config.request_data\\\[$bit\\\]\$_DFF_P_"]
    set data_east_n [spare_gate buf [centre [list $source]] eco_pd_data_east_n$bit [list $data_n($bit)]]
    set point [centre [list $flop($bit)]]
    set next_n [spare_gate oa22 $point eco_pd_next_n$bit [list $load_n $data_east_n $keep_n $flop_n($bit)]]
    set next [spare_gate inv $point eco_pd_next$bit [list $next_n]]
    move_pin [$flop($bit) findITerm D] $next
}

# Read: the response register takes status 0 for any request to 0x006, and
# on a read the register's bits as data 3:0. The terms go on the response
# register's data pins rather than on the read terms ahead of them, since
# the response logic after those takes a quarter of the cycle.
puts "Response terms"
set response_point [centre $response_registers]
set east_match_west [spare_gate buf6 $east_point eco_pd_east_match_west [list $east_match]]
set write_west_n [spare_gate buf6 $east_point eco_pd_write_west_n [list $write_n]]
set pending_match [spare_gate nor2 $response_point eco_pd_pending_match [list $west_match_n $pending_east_n]]
set read_match [spare_gate and2 $response_point eco_pd_read_match [list $pending_match $write_west_n]]
set answer_n [spare_gate nand2 $response_point eco_pd_answer_n [list $east_match_west $pending_match]]
set read_n [spare_gate nand2 $response_point eco_pd_read_n [list $east_match_west $read_match]]
set read_n_buffered [spare_gate buf $response_point eco_pd_read_n_buffered [list $read_n]]
foreach bit {16 17} {
    set register [find_inst "u_config.cfg_resp_word\\\[$bit\\\]\$_DFF_P_"]
    set status [[$register findITerm D] getNet]
    set pins [input_pins $status]
    set status_new [spare_gate and2 {} eco_pd_status$bit [list $status $answer_n] $status_gate($bit)]
    foreach iterm $pins {
        move_pin $iterm $status_new
    }
}
for {set bit 0} {$bit < 4} {incr bit} {
    set register [find_inst "u_config.cfg_resp_word\\\[[expr {32 + $bit}]\\\]\$_DFF_P_"]
    set data [[$register findITerm D] getNet]
    set pins [input_pins $data]
    set bit_west_n [spare_gate buf6 [centre [list $flop($bit)]] eco_pd_bit_west_n$bit [list $flop_n($bit)]]
    set value [spare_gate nor2 {} eco_pd_value$bit [list $read_n_buffered $bit_west_n] $value_gate($bit)]
    set data_new [spare_gate or2 {} eco_pd_data$bit [list $data $value] $data_gate($bit)]
    foreach iterm $pins {
        move_pin $iterm $data_new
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

# The room nets stay kept from repair, as the base had them
for {set bit 0} {$bit < 4} {incr bit} {
    $room($bit) setDoNotTouch 1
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
