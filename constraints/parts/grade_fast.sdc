# Fast grade: core_clk at 1.25 GHz
set core_clk_period 800
