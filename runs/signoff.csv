name,figure,value
mru_fast,bench_disabled_delay20_ingress_cycles_per_cell,2.333
mru_fast,bench_disabled_egress_cycles_per_cell,2
mru_fast,bench_disabled_ingress_cycles_per_cell,2
mru_fast,bench_egress_cycles_per_cell,2
mru_fast,bench_ingress_cycles_per_cell,2
mru_fast,bench_release_latency_cycles,6
mru_fast,cell_area_um2,10943.4
mru_fast,core_area_um2,41777.4
mru_fast,die_area_um2,47032.2
mru_fast,excepted_endpoints,0
mru_fast,exceptions,4
mru_fast,hold_slack_ns,0.001794
mru_fast,period_ns,0.8
mru_fast,power_mw,105.918
mru_fast,setup_slack_ns,0.011881
mru_fast,synth_cells,47730
mru_fast,timed_endpoints,70234
mru_fast,wire_length_um,837532
mru,bench_disabled_delay20_ingress_cycles_per_cell,2.333
mru,bench_disabled_egress_cycles_per_cell,2
mru,bench_disabled_ingress_cycles_per_cell,2
mru,bench_egress_cycles_per_cell,2
mru,bench_ingress_cycles_per_cell,2
mru,bench_release_latency_cycles,6
mru,cell_area_um2,10943.4
mru,core_area_um2,41777.4
mru,die_area_um2,47032.2
mru,excepted_endpoints,0
mru,exceptions,4
mru,hold_slack_ns,0.001794
mru,period_ns,0.941
mru,power_mw,92.2316
mru,setup_slack_ns,0.084691
mru,synth_cells,47730
mru,timed_endpoints,70234
mru,wire_length_um,837532
