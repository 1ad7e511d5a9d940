# Functional ports. Nothing outside watches them while the chains shift, but
# they still meet registers on scan_clk, so they take the scan budget.
set functional_in [get_ports {core_rst_n lnk_rst_n ing_valid ing_last ing_data[*] egr_ready pl*_tx_credit pl*_rx_* pl*_win_in_* pt_in[*]}]
set_input_delay {*}$shift_outside -max 3000 $functional_in
set_input_delay {*}$shift_outside -min 0 $functional_in
set functional_out [get_ports {ing_ready egr_valid egr_last egr_resp egr_mask[*] egr_data[*] pl*_tx_valid pl*_tx_last pl*_tx_data[*] pl*_win_out_* pt_out[*]}]
set_output_delay {*}$shift_outside -max 3000 $functional_out
set_output_delay {*}$shift_outside -min 0 $functional_out
