# Scan chains. The tester drives scan_in and samples scan_out on its own copy
# of scan_clk; 3 ns at each end leave 4 ns of the period for the chain ends'
# wires and for the route between the block edge and the test pins.
set_input_delay {*}$shift_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 [get_ports {scan_out[*]}]

