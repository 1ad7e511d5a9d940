# core_clk, period from the grade
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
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
