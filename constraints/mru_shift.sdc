# mru scan shift mode, in ps and fF

# scan_clk, through both clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Both clock muxes select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en opens the four clock gates and selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

# Scan chains. The tester drives scan_in and samples scan_out on its own copy
# of scan_clk; 3 ns at each end leave 4 ns of the period for the chain ends'
# wires and for the route between the block edge and the test pins.
set_input_delay {*}$shift_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports. Nothing outside watches them while the chains shift, but
# they still meet registers on scan_clk, so they take the scan budget.
set functional_in [get_ports {core_rst_n lnk_rst_n ing_valid ing_last ing_data[*] egr_ready pl*_tx_credit pl*_rx_* pl*_win_in_* pt_in[*]}]
set_input_delay {*}$shift_outside -max 3000 $functional_in
set_input_delay {*}$shift_outside -min 0 $functional_in
set functional_out [get_ports {ing_ready egr_valid egr_last egr_resp egr_mask[*] egr_data[*] pl*_tx_valid pl*_tx_last pl*_tx_data[*] pl*_win_out_* pt_out[*]}]
set_output_delay {*}$shift_outside -max 3000 $functional_out
set_output_delay {*}$shift_outside -min 0 $functional_out
