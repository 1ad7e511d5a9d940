# Plane ports (north and south) and the core reset, core_clk
set plane_in [get_ports {pl*_tx_credit pl*_rx_* pl*_win_in_* core_rst_n}]
set_input_delay {*}$core_outside -max 470 $plane_in
set_input_delay {*}$core_outside -min 0 $plane_in
set plane_out [get_ports {pl*_tx_valid pl*_tx_last pl*_tx_data[*] pl*_win_out_*}]
set_output_delay {*}$core_outside -max 470 $plane_out
set_output_delay {*}$core_outside -min 0 $plane_out
