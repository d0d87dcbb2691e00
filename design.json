{
  "top": "srs_recon",
  "files": [
    "rtl/srs_*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_recon_tb",
    "files": [
      "tb/srs_recon_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=csi_order",
      "+test=ahb +seed=3",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sweep +seed=2",
      "+test=numeric",
      "+test=smoothing",
      "+test=misframe",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "srs_lane",
    "srs_solver"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srs_recon/config.mk",
    "sdc": [
      "flow/sdc/srs_recon.sdc"
    ]
  },
  "goal": {
    "figure": "user_hop_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
