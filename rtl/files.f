rtl/mru_pkg.sv
rtl/mru_ecc_pkg.sv
rtl/mru_ram_256x256.sv
rtl/mru_ram_32x46.sv
rtl/mru_ram_2048x39.sv
rtl/mru_rx_port.sv
rtl/mru_reorder.sv
rtl/mru_release.sv
rtl/mru_egress.sv
rtl/mru_clock_gate.sv
rtl/mru_clock_mux.sv
rtl/mru_clocks.sv
rtl/mru_resets.sv
rtl/mru_passthrough.sv
rtl/mru_ingress.sv
rtl/mru_sprayer.sv
rtl/mru_tx_port.sv
rtl/mru_config.sv
rtl/mru.sv
