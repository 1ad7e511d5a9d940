name,figure,value
mru,bench_egress_cycles_per_cell,2
mru,bench_ingress_cycles_per_cell,2
mru,bench_release_latency_cycles,6
mru,cell_area_um2,10599.3
mru,core_area_um2,41777.4
mru,die_area_um2,47032.2
mru,excepted_endpoints,0
mru,exceptions,4
mru,hold_slack_ns,0.003553
mru,period_ns,0.941
mru,power_mw,92.7817
mru,setup_slack_ns,0.045612
mru,synth_cells,45973
mru,timed_endpoints,70066
mru,wire_length_um,850206
