{
  "top": "fae_engine",
  "files": [
    "build/eco/tree/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fae_engine_tb",
    "files": [
      "build/eco/tree/model/fae_model_pkg.sv",
      "build/eco/tree/tb/fae_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=epoch_close,epoch_now_race",
      "+test=overrun,back_pressure",
      "+test=values",
      "+test=registers,write_response",
      "+test=record_read,record_read_stall",
      "+test=core_reset,core_reset_phase",
      "+test=epoch_wrap,dormant",
      "+test=fab_reset,fab_reset_phase,fab_reset_key",
      "+test=sweep_core",
      "+test=sweep_fab",
      "+test=min_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/fae_model_pkg.sv",
  "macros": [
    "fae_slice",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fae_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
