# After timing repair at global route: slew and capacitance once more

# Timing repair rebuffers nets after the flow's design repair, and three pins
# of one such net came out at 185 ps against the 150 ps slew limit once
# extracted. Design repair therefore runs again last, with a margin for the
# difference between global-route estimates and extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
