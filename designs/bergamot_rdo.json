{
  "top": "bergamot_rdo",
  "files": [
    "rtl/rdo_input.sv",
    "rtl/rdo_config.sv",
    "rtl/rdo_stats.sv",
    "rtl/rdo_ts_path.sv",
    "rtl/rdo_dct_path.sv",
    "rtl/rdo_rate_est.sv",
    "rtl/rdo_decide.sv",
    "rtl/rdo_tile_buf.sv",
    "rtl/rdo_passthru.sv",
    "rtl/rdo_sram_256x64.sv",
    "rtl/rdo_sram_256x32.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_register_copy.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/bergamot_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bergamot_rdo_tb",
    "files": [
      "model/rdo_model_pkg.sv",
      "tb/bergamot_rdo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=gates",
      "+test=config",
      "+test=reset_position",
      "+test=reset_misc",
      "+test=parity",
      "+test=extremes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bergamot_rdo/config.mk",
    "sdc": [
      "constraints/bergamot_rdo.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_64_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Decorrelating Transforms for Low-Power Digital Filters"
    ]
  }
}
