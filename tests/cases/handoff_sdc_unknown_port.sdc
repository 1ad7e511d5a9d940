# Functional clock and one budget on ing_vld, a port that mru does not have
create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay -clock core_clk -max 375 [get_ports ing_vld]
