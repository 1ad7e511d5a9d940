# mru functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lnk_clk
create_clock -name lnk_clk -period 800 [get_ports lnk_clk]
set_clock_uncertainty -setup 25 [get_clocks lnk_clk]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk]

# core_clk and lnk_clk come from unrelated PLLs, but no path joins them (the
# pass-through and its scan chains keep to lnk_clk). They get no exception,
# so that a path that ever joined them would be timed at the nearest edges
# and fail.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Both clock muxes select core_clk and lnk_clk.
set_case_analysis 0 [get_ports test_mode]
# Clock gates and scan flops take their functional inputs; shift is a mode of its own.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and wires
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Limits
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]

# Derates, 10% on the SRAMs for their typical-only views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lnk_outside [at_mean_arrival lnk_clk]

# Ingress and egress buses (west)
set ingress [get_ports {ing_valid ing_last ing_data[*] egr_ready}]
set_input_delay {*}$core_outside -max 375 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set egress [get_ports {ing_ready egr_valid egr_last egr_resp egr_mask[*] egr_data[*]}]
set_output_delay {*}$core_outside -max 375 $egress
set_output_delay {*}$core_outside -min 0 $egress

# Plane ports (north and south) and the core reset
set plane_in [get_ports {pl*_tx_credit pl*_rx_* pl*_win_in_* core_rst_n}]
set_input_delay {*}$core_outside -max 470 $plane_in
set_input_delay {*}$core_outside -min 0 $plane_in
set plane_out [get_ports {pl*_tx_valid pl*_tx_last pl*_tx_data[*] pl*_win_out_*}]
set_output_delay {*}$core_outside -max 470 $plane_out
set_output_delay {*}$core_outside -min 0 $plane_out

# Pass-through (west in, east out) and the link reset
set_input_delay {*}$lnk_outside -max 360 [get_ports {pt_in[*]}]
set_input_delay {*}$lnk_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$lnk_outside -max 360 [get_ports {pt_out[*]}]
set_output_delay {*}$lnk_outside -min 0 [get_ports {pt_out[*]}]
set_input_delay {*}$lnk_outside -max 470 [get_ports lnk_rst_n]
set_input_delay {*}$lnk_outside -min 0 [get_ports lnk_rst_n]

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
