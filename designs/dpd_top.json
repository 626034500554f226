{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_tile_regs.sv",
    "rtl/dpd_fir.sv",
    "rtl/dpd_droop.sv",
    "rtl/dpd_lms.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_crc8.sv",
    "rtl/dpd_link_rx.sv",
    "rtl/dpd_feeder.sv",
    "rtl/dpd_cfg_engine.sv",
    "rtl/dpd_clock_ctrl.sv",
    "rtl/dpd_obs_fifo.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_record.sv",
    "rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "mon_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mon_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dpd_top_tb",
    "files": ["tb/dpd_top_tb.sv"],
    "inc": [],
    "data": ["build/vectors"],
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
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=window_edge",
      "+test=fifo_full"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_vectors.py",
  "macros": ["dpd_tile", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dpd_top/config.mk", "sdc": ["constraints/dpd_top.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
