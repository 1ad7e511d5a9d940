name,figure,value
mru,bench_egress_cycles_per_cell,2
mru,bench_ingress_cycles_per_cell,2
mru,bench_release_latency_cycles,6
mru,cell_area_um2,10794.2
mru,core_area_um2,41777.4
mru,die_area_um2,47032.2
mru,excepted_endpoints,0
mru,exceptions,4
mru,hold_slack_ns,0.002834
mru,period_ns,0.941
mru,power_mw,92.6475
mru,setup_slack_ns,0.064394
mru,synth_cells,46010
mru,timed_endpoints,70222
mru,wire_length_um,839166
mru_eco,bench_disabled_delay20_ingress_cycles_per_cell,2.333
mru_eco,bench_disabled_egress_cycles_per_cell,2
mru_eco,bench_disabled_ingress_cycles_per_cell,2
mru_eco,bench_egress_cycles_per_cell,2
mru_eco,bench_ingress_cycles_per_cell,2
mru_eco,bench_release_latency_cycles,6
mru_eco,cell_area_um2,10794.2
mru_eco,core_area_um2,41777.4
mru_eco,die_area_um2,47032.2
mru_eco,excepted_endpoints,0
mru_eco,exceptions,4
mru_eco,hold_slack_ns,0.003089
mru_eco,period_ns,0.941
mru_eco,power_mw,92.5966
mru_eco,setup_slack_ns,0.063558
mru_eco,synth_cells,45929
mru_eco,timed_endpoints,70230
mru_eco,wire_length_um,841086
