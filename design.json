{
  "top": "mru",
  "files": [
    "rtl/mru_pkg.sv",
    "rtl/mru_ecc_pkg.sv",
    "rtl/mru_ram_256x256.sv",
    "rtl/mru_ram_32x46.sv",
    "rtl/mru_ram_2048x39.sv",
    "rtl/mru_rx_port.sv",
    "rtl/mru_reorder.sv",
    "rtl/mru_release.sv",
    "rtl/mru_egress.sv",
    "rtl/mru_clock_gate.sv",
    "rtl/mru_clock_mux.sv",
    "rtl/mru_clocks.sv",
    "rtl/mru_resets.sv",
    "rtl/mru_passthrough.sv",
    "rtl/mru_ingress.sv",
    "rtl/mru_sprayer.sv",
    "rtl/mru_tx_port.sv",
    "rtl/mru_config.sv",
    "rtl/mru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lnk_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/models/INVx1_ASAP7_75t_L.v",
      "tb/models/AO22x2_ASAP7_75t_L.v",
      "tb/mru_ref_pkg.sv",
      "tb/mru_tb_pkg.sv",
      "tb/mru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loss",
      "+test=stale",
      "+test=windows",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=fullrate",
      "+test=random +seeds=2",
      "+test=plane_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mru_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_32x46",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mru_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
