# Ingress and egress buses (west), core_clk
set ingress [get_ports {ing_valid ing_last ing_data[*] egr_ready}]
set_input_delay {*}$core_outside -max 375 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set egress [get_ports {ing_ready egr_valid egr_last egr_resp egr_mask[*] egr_data[*]}]
set_output_delay {*}$core_outside -max 375 $egress
set_output_delay {*}$core_outside -min 0 $egress
