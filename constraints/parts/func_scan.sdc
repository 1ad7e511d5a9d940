# Scan ports, chains 0-15 on core_clk and 16-19 on lnk_clk. The scan inputs
# keep their setup checks and each chain's last flop still drives scan_out,
# so they are timed here too. Nothing outside reads them in this mode, and a
# chain end can sit 100 um from its pin, so they get 200 ps.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set link_scan_in {}
set link_scan_out {}
for {set chain 16} {$chain < 20} {incr chain} {
    lappend link_scan_in [get_ports "scan_in\[$chain\]"]
    lappend link_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$lnk_outside -max 200 $link_scan_in
set_input_delay {*}$lnk_outside -min 0 $link_scan_in
set_output_delay {*}$lnk_outside -max 200 $link_scan_out
set_output_delay {*}$lnk_outside -min 0 $link_scan_out
