{
  "top": "rdo_column",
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
    "rtl/bergamot_rdo.sv",
    "rtl/rdo_column.sv"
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
    "top": "rdo_column_tb",
    "files": [
      "model/rdo_model_pkg.sv",
      "tb/rdo_column_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=config +seed=3",
      "+test=edges +seed=4",
      "+test=isolated +seed=5",
      "+test=stalls +seed=6",
      "+test=gates +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model_pkg.sv",
  "macros": [
    "bergamot_rdo",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdo_column/config.mk",
    "sdc": [
      "constraints/rdo_column.sdc"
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
