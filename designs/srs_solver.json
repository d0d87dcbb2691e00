{
  "top": "srs_solver",
  "files": [
    "rtl/srs_clock_gate.v",
    "rtl/srs_ram_256x128.v",
    "rtl/srs_ram_256x32.v",
    "rtl/srs_rsqrt.v",
    "rtl/srs_rsqrt_table.v",
    "rtl/srs_solver.v",
    "rtl/srs_solver_control.v",
    "rtl/srs_solver_input.v",
    "rtl/srs_solver_mac.v",
    "rtl/srs_solver_multiplier.v",
    "rtl/srs_solver_pivot.v",
    "rtl/srs_solver_post.v",
    "rtl/srs_solver_twiddle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srs_recon_tb",
    "files": [
      "rtl/srs_ahb_regs.v",
      "rtl/srs_cmac.v",
      "rtl/srs_est_framing.v",
      "rtl/srs_filter_table.v",
      "rtl/srs_image_cdc.v",
      "rtl/srs_lag_adder.v",
      "rtl/srs_lane.v",
      "rtl/srs_lane_ages.v",
      "rtl/srs_lane_csi.v",
      "rtl/srs_lane_hop_buffer.v",
      "rtl/srs_lane_lags.v",
      "rtl/srs_lane_operand.v",
      "rtl/srs_lane_pass.v",
      "rtl/srs_lane_points.v",
      "rtl/srs_lane_reduce.v",
      "rtl/srs_lane_store.v",
      "rtl/srs_lane_taps.v",
      "rtl/srs_lane_window.v",
      "rtl/srs_ram_64x256.v",
      "rtl/srs_readout.v",
      "rtl/srs_recon.v",
      "rtl/srs_reset_sync.v",
      "rtl/srs_scheduler.v",
      "rtl/srs_skid.v",
      "rtl/srs_status_counters.v",
      "rtl/srs_strip_centre.v",
      "rtl/srs_strip_lane.v",
      "rtl/srs_sync2.v",
      "tb/srs_recon_tb.v"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_solver",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=csi_order",
      "+test=ahb +seed=3",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sweep +seed=2",
      "+test=numeric",
      "+test=misframe",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srs_solver/config.mk",
    "sdc": [
      "flow/sdc/srs_solver.sdc"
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
