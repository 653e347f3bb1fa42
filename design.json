{
  "top": "kvc_slice",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_sync.sv",
    "rtl/kvc_reset_sync.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_write_ingress.sv",
    "rtl/kvc_config.sv",
    "rtl/kvc_channel_stats.sv",
    "rtl/kvc_outlier_select.sv",
    "rtl/kvc_quantizer.sv",
    "rtl/kvc_sram_256x64.sv",
    "rtl/kvc_sram_256x128.sv",
    "rtl/kvc_sram_256x32.sv",
    "rtl/kvc_store.sv",
    "rtl/kvc_read_pipe.sv",
    "rtl/kvc_outlier_merge.sv",
    "rtl/kvc_read_egress.sv",
    "rtl/kvc_pass_through.sv",
    "rtl/kvc_mbist.sv",
    "rtl/kvc_tap.sv",
    "rtl/kvc_tap_bridge.sv",
    "rtl/kvc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kvc_tb",
    "files": ["tb/kvc_ref_pkg.sv", "tb/kvc_score_pkg.sv", "tb/kvc_stim_pkg.sv", "tb/kvc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=golden",
      "+test=config",
      "+test=raw,special",
      "+test=protocol",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=tap,start_pending,tap_stop",
      "+test=bist,scan_quiet",
      "+test=bist_fault",
      "+test=bist_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
