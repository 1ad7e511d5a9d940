# Pass-through (west in, east out) and the link reset, lnk_clk
set_input_delay {*}$lnk_outside -max 360 [get_ports {pt_in[*]}]
set_input_delay {*}$lnk_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$lnk_outside -max 360 [get_ports {pt_out[*]}]
set_output_delay {*}$lnk_outside -min 0 [get_ports {pt_out[*]}]
set_input_delay {*}$lnk_outside -max 470 [get_ports lnk_rst_n]
set_input_delay {*}$lnk_outside -min 0 [get_ports lnk_rst_n]
