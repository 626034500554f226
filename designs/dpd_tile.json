{
  "top": "dpd_tile",
  "files": [
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_tile_regs.sv",
    "rtl/dpd_fir.sv",
    "rtl/dpd_droop.sv",
    "rtl/dpd_lms.sv",
    "rtl/dpd_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpd_top_tb",
    "files": [
      "rtl/dpd_sync.sv",
      "rtl/dpd_crc8.sv",
      "rtl/dpd_link_rx.sv",
      "rtl/dpd_feeder.sv",
      "rtl/dpd_cfg_engine.sv",
      "rtl/dpd_clock_ctrl.sv",
      "rtl/dpd_obs_fifo.sv",
      "rtl/dpd_sram.sv",
      "rtl/dpd_record.sv",
      "rtl/dpd_top.sv",
      "tb/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": ["build/vectors"],
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=dc_saturation",
      "+test=mute_access",
      "+test=mute_phase",
      "+test=reset_core",
      "+test=reset_mon",
      "+test=reset_both",
      "+test=window_edge",
      "+test=mute_feeder",
      "+test=apply_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_vectors.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpd_tile/config.mk", "sdc": ["constraints/dpd_tile.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
