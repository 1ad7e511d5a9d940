# Power grid of mru, up to M7, whose straps are the block's supply pins

# Supply connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cells. The M1 rails get a copy on M2, as in the kit's own grid, so
# that vias can climb from them to the M5 straps.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -followpins
# M5 every 2.7 um and M7 every 10.8 um. At twice these pitches the static
# drop reached 3.1% in the dense rows at the channel's north and south ends;
# with M5 at 5.4 um the fast grade's currents gave 2.1% against 2%, under a
# clock buffer of the ungated branch.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.352} -pitch {10.8} -offset {5.4}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply stripes
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.35}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}

# The queue tables are 6.08 um wide, so the SRAM pitch left each with one M5
# strap and one or two vias up to M6, and the static drop reached 3.5% there.
# Their straps stand five times as dense.
define_pdn_grid -name {table} -voltage_domains {CORE} -macro -cells {fakeram_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {table} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.54}
add_pdn_connect -grid {table} -layers {M4 M5}
add_pdn_connect -grid {table} -layers {M5 M6}
