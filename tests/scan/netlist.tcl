# Netlist of a placed mru database for the scan bench, without the taps and
# fillers, which have no function
read_db $::env(MRU_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MRU_NETLIST)
