# Mission grade: core_clk at 1.0625 GHz
set core_clk_period 941
