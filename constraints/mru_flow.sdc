# mru layout flow: both modes in one session, in ps and fF

source [file join $::env(MRU_CONSTRAINTS) mru_fast_func.sdc]

# scan_en is left free, so that repair sees the shift paths (hold above all)
# and buffers scan_en. test_mode stays at 0: scan_clk reaches the flops through
# the same trees as core_clk and lnk_clk, so the shift paths are timed on those
# clocks, and a free test_mode makes the timer infer a gating check at the
# AND-OR test muxes whose hold (-4.8 ns) repair cannot fix and buys 1,900
# buffers against. Sign-off times each mode from its own file.
unset_case_analysis [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# scan_clk meets core_clk and lnk_clk only at the two clock muxes, whose
# select (test_mode) is static, so no path runs between it and them.
set_clock_groups -logically_exclusive -group {scan_clk} -group {core_clk lnk_clk}

# Shift budgets
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 3000 -add_delay [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$shift_outside -min 0 -add_delay [get_ports {scan_in[*] scan_en}]

# test_mode only selects the clock roots and is static in each mode. It gets
# the shift budget so that the flow sees every input constrained; it starts
# no data path.
set_input_delay {*}$shift_outside -max 3000 [get_ports test_mode]
set_input_delay {*}$shift_outside -min 0 [get_ports test_mode]
set_output_delay {*}$shift_outside -max 3000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 -add_delay [get_ports {scan_out[*]}]
