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

